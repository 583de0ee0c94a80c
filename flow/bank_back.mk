# Bank back end: clock tree, routing, finish, GDS, views and sign-off

BANK_VIEWS_DIR = build/views/agg_bank
BANK_CORNERS = SS TT FF
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts-bank route-bank finish-bank gds-bank views-bank signoff-bank

cts-bank: $(BANK)/6_cts.odb
route-bank: $(BANK)/7_route.odb $(BANK)/7_route.png
finish-bank: $(BANK)/final.odb
gds-bank: $(BANK)/final.gds
views-bank: $(BANK_VIEWS_DIR)/agg_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS_DIR)/agg_bank_$(corner).lib)

# clock tree
$(BANK)/6_cts.stamp: $(BANK)/5_place.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/scan_reorder.tcl flow/spares.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/6_cts.odb: $(BANK)/6_cts.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/cts.tcl > $(BANK)/6_cts.log 2>&1 \
	  || { tail -20 $(BANK)/6_cts.log; exit 1; }

# routing
$(BANK)/7_route.stamp: $(BANK)/6_cts.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/route_knots.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/7_route.odb: $(BANK)/7_route.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/route.tcl > $(BANK)/7_route.log 2>&1 \
	  || { tail -20 $(BANK)/7_route.log; exit 1; }

$(BANK)/7_route.def: $(BANK)/7_route.odb ;

# The route steps' knot rounds (flow/route_knots.tcl), tried on routes that
# the router's first call leaves cut short after KNOT_ITERS iterations
# (runs/route_knots.rst). Not part of any build; KNOT_ROUTE names the bank's
# route script to try, KNOT_TOP_ROUTE the top's. probe_knots takes the
# folder, the files to copy into it (the clock-tree database first), the
# script and the environment of the level.
KNOT_ITERS ?= 1 5
KNOT_ROUTE ?= flow/route.tcl
KNOT_TOP_ROUTE ?= flow/top_route.tcl
define probe_knots
	@for n in $(KNOT_ITERS); do \
	  d=$(1)/iter$$n; rm -rf $$d; mkdir -p $$d; cp $(2) $$d/; \
	  sed "0,/^detailed_route -output_drc/s//detailed_route -droute_end_iter $$n -output_drc/" \
	    $(3) > $$d/route.tcl; \
	  grep -q "^detailed_route -droute_end_iter $$n " $$d/route.tcl \
	    || { echo "probe-route-knots: no first router call in $(3)"; exit 1; }; \
	  echo "probe-route-knots: first call cut after $$n iterations ($$d)"; \
	  if $(4) RESULTS=$$d $(PNR_RUN) $$d/route.tcl > $$d/7_route.log 2>&1; \
	  then status=closed; else status=open; fi; \
	  grep '^route:' $$d/7_route.log; \
	  echo "probe-route-knots: iterations $$n: $$status"; \
	  [ $$status = closed ] || exit 1; \
	done
endef
.PHONY: probe-route-knots probe-route-knots-top
probe-route-knots: override THREADS = $(BANK_THREADS)
probe-route-knots: $(BANK)/6_cts.odb
	$(call probe_knots,build/probe_knots,$(BANK)/6_cts.odb,$(KNOT_ROUTE),DESIGN=agg_bank)

# fill and final database
$(BANK)/final.stamp: $(BANK)/7_route.odb FORCE
	$(call stamp,$@,$< flow/finish.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/final.odb: $(BANK)/final.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/finish.tcl > $(BANK)/final.log 2>&1 \
	  || { tail -20 $(BANK)/final.log; exit 1; }

$(BANK)/final.def $(BANK)/final.v: $(BANK)/final.odb ;

# GDS
$(BANK)/final_gds.stamp: $(BANK)/final.def FORCE
	$(call stamp,$@,$< flow/gds.py $(KIT),$(PYTHON) $(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(BANK)/final.gds: $(BANK)/final_gds.stamp
	$(PIN) $(PYTHON) flow/gds.py agg_bank $(BANK)/final.def $@ > $(BANK)/final_gds.log 2>&1 \
	  || { tail -20 $(BANK)/final_gds.log; exit 1; }

# abstract and timing views, one session a corner
BANK_VIEW_INPUTS = $(BANK)/final.odb flow/views.tcl $(KIT) flow/agg_bank.tcl constraints/agg_bank_views.sdc

$(BANK_VIEWS_DIR)/agg_bank.stamp: $(BANK)/final.odb FORCE
	$(call stamp,$@,$(BANK_VIEW_INPUTS),$(PNR_ID))

$(BANK_VIEWS_DIR)/agg_bank.lef $(BANK_VIEWS_DIR)/agg_bank_SS.lib &: $(BANK_VIEWS_DIR)/agg_bank.stamp
	DESIGN=agg_bank RESULTS=$(BANK) VIEWS=$(BANK_VIEWS_DIR) CORNER=SS $(PNR_RUN) flow/views.tcl \
	  > $(BANK_VIEWS_DIR)/agg_bank_SS.log 2>&1 || { tail -20 $(BANK_VIEWS_DIR)/agg_bank_SS.log; exit 1; }

$(BANK_VIEWS_DIR)/agg_bank_TT.lib $(BANK_VIEWS_DIR)/agg_bank_FF.lib: $(BANK_VIEWS_DIR)/agg_bank_%.lib: $(BANK_VIEWS_DIR)/agg_bank.stamp
	DESIGN=agg_bank RESULTS=$(BANK) VIEWS=$(BANK_VIEWS_DIR) CORNER=$* $(PNR_RUN) flow/views.tcl \
	  > $(BANK_VIEWS_DIR)/agg_bank_$*.log 2>&1 || { tail -20 $(BANK_VIEWS_DIR)/agg_bank_$*.log; exit 1; }

# sign-off
# A whole run takes a while, so it is left to its own target and never
# started by the layout steps.
signoff-bank: $(BANK)/final.def $(BANK)/final.gds $(BANK)/1_synth.v
	$(PIN) signoff run $(BANK_SIGNOFF) -j $(SIGNOFF_JOBS) $(call signoff_flags,agg_bank) --out build/signoff/agg_bank
