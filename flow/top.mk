# Top level layout steps, included by the Makefile at the root

TOP_FLOW = $(KIT) flow/quelea_agg.tcl constraints/quelea_agg_func.sdc constraints/quelea_agg_flow.sdc \
  constraints/quelea_agg_shift.sdc
TOP_SIGNOFF ?= signoff/quelea_agg.toml

# bank views
# The top takes the views that the bank publishes with its final database,
# and make builds the bank through them first, so that the top never depends
# on what build/ held when make started. BANK_EARLY=yes lets the top start
# from the views that it writes itself from the bank's latest database (its
# placement, where nothing later exists), for trials only.
BANK_PUBLISHED = build/views/agg_bank
BANK_PUBLISHED_VIEWS = $(BANK_PUBLISHED)/agg_bank.lef $(BANK_PUBLISHED)/agg_bank_SS.lib $(BANK_PUBLISHED)/agg_bank_FF.lib
BANK_VIEWS = $(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib $(TOP)/agg_bank_ff.lib
BANK_TIMING = $(TOP)/agg_bank_ss.lib $(TOP)/agg_bank_ff.lib
BANK_GDS = $(BANK)/final.gds
BANK_EARLY ?= no

.PHONY: abstract-bank floorplan-top pdn-top scan-top place-top cts-top route-top finish-top gds-top signoff-top

abstract-bank: $(BANK_VIEWS)
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
place-top: $(TOP)/5_place.odb $(TOP)/5_place.png
cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/7_route.odb $(TOP)/7_route.png
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

ifneq ($(BANK_EARLY),yes)
$(TOP)/agg_bank.stamp: $(BANK_PUBLISHED_VIEWS) FORCE
	$(call stamp,$@,$(BANK_PUBLISHED_VIEWS),cp)

$(BANK_VIEWS) &: $(TOP)/agg_bank.stamp
	cp $(BANK_PUBLISHED)/agg_bank.lef $(TOP)/agg_bank.lef
	cp $(BANK_PUBLISHED)/agg_bank_SS.lib $(TOP)/agg_bank_ss.lib
	cp $(BANK_PUBLISHED)/agg_bank_FF.lib $(TOP)/agg_bank_ff.lib
else
BANK_DB_FOUND := $(or $(wildcard $(BANK)/final.odb),$(lastword $(sort $(wildcard $(BANK)/[0-9]_*.odb))))
BANK_DB ?= $(or $(BANK_DB_FOUND),$(BANK)/5_place.odb)

$(TOP)/agg_bank.stamp: $(if $(BANK_DB_FOUND),,$(BANK)/5_place.odb) FORCE
	$(call stamp,$@,$(BANK_DB) flow/bank_abstract.tcl $(KIT) flow/quelea_agg.tcl constraints/agg_bank_views.sdc,$(PNR_ID))

$(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib &: $(TOP)/agg_bank.stamp
	BANK_DB=$(BANK_DB) CORNER=SS RESULTS=$(TOP) $(PNR_RUN) flow/bank_abstract.tcl > $(TOP)/agg_bank_ss.log 2>&1 \
	  || { tail -20 $(TOP)/agg_bank_ss.log; exit 1; }

$(TOP)/agg_bank_ff.lib: $(TOP)/agg_bank.stamp
	BANK_DB=$(BANK_DB) CORNER=FF RESULTS=$(TOP) $(PNR_RUN) flow/bank_abstract.tcl > $(TOP)/agg_bank_ff.log 2>&1 \
	  || { tail -20 $(TOP)/agg_bank_ff.log; exit 1; }
endif

# stamps
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib FORCE
	$(call stamp,$@,$(TOP)/1_synth.v $(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib flow/top_floorplan.tcl $(TOP_FLOW),$(PNR_ID))

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/top_pdn.tcl $(TOP_FLOW),$(PNR_ID))

$(TOP)/4_scan.stamp: $(TOP)/3_pdn.odb $(TOP)/agg_bank_ss.lib FORCE
	$(call stamp,$@,$< $(TOP)/agg_bank_ss.lib flow/top_scan.tcl flow/spares.tcl $(TOP_FLOW),$(PNR_ID))

$(TOP)/5_place.stamp: $(TOP)/4_scan.odb $(TOP)/agg_bank_ss.lib FORCE
	$(call stamp,$@,$< $(TOP)/agg_bank_ss.lib flow/top_place.tcl flow/spares.tcl $(TOP_FLOW),$(PNR_ID))

$(TOP)/6_cts.stamp: $(TOP)/5_place.odb $(BANK_TIMING) FORCE
	$(call stamp,$@,$< $(BANK_TIMING) flow/top_cts.tcl flow/bank_tree.tcl flow/scan_reorder.tcl flow/spares.tcl $(TOP_FLOW),$(PNR_ID))

$(TOP)/7_route.stamp: $(TOP)/6_cts.odb $(BANK_TIMING) FORCE
	$(call stamp,$@,$< $(BANK_TIMING) flow/top_route.tcl flow/route_knots.tcl $(TOP_FLOW),$(PNR_ID))

$(TOP)/final.stamp: $(TOP)/7_route.odb $(BANK_TIMING) FORCE
	$(call stamp,$@,$< $(BANK_TIMING) flow/top_finish.tcl $(TOP_FLOW),$(PNR_ID))

# The bank's GDS counts by its content only, so that it is never made here.
$(TOP)/final_gds.stamp: $(TOP)/final.def $(TOP)/agg_bank.lef FORCE
	$(call stamp,$@,$< $(TOP)/agg_bank.lef $(BANK_GDS) flow/top_gds.py flow/gds.py $(KIT),$(PYTHON) $(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

# stages
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_floorplan.tcl > $(TOP)/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/2_floorplan.log; exit 1; }

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_pdn.tcl > $(TOP)/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP)/3_pdn.log; exit 1; }

$(TOP)/4_scan.odb: $(TOP)/4_scan.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_scan.tcl > $(TOP)/4_scan.log 2>&1 \
	  || { tail -20 $(TOP)/4_scan.log; exit 1; }

$(TOP)/5_place.odb: $(TOP)/5_place.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_place.tcl > $(TOP)/5_place.log 2>&1 \
	  || { tail -20 $(TOP)/5_place.log; exit 1; }

$(TOP)/6_cts.odb: $(TOP)/6_cts.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_cts.tcl > $(TOP)/6_cts.log 2>&1 \
	  || { tail -20 $(TOP)/6_cts.log; exit 1; }

$(TOP)/7_route.odb: $(TOP)/7_route.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_route.tcl > $(TOP)/7_route.log 2>&1 \
	  || { tail -20 $(TOP)/7_route.log; exit 1; }

# the knot rounds on the top's routes cut short (flow/bank_back.mk)
probe-route-knots-top: override THREADS = $(TOP_THREADS)
probe-route-knots-top: $(TOP)/6_cts.odb $(BANK_TIMING)
	$(call probe_knots,build/probe_knots/top,$(TOP)/6_cts.odb $(BANK_TIMING),$(KNOT_TOP_ROUTE),)

$(TOP)/final.odb: $(TOP)/final.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_finish.tcl > $(TOP)/final.log 2>&1 \
	  || { tail -20 $(TOP)/final.log; exit 1; }

$(TOP)/final.gds: $(TOP)/final_gds.stamp
	$(PIN) $(PYTHON) flow/top_gds.py quelea_agg $(TOP)/final.def $(TOP)/agg_bank.lef $(BANK_GDS) $@ > $(TOP)/final_gds.log 2>&1 \
	  || { tail -20 $(TOP)/final_gds.log; exit 1; }

$(TOP)/5_place.def: $(TOP)/5_place.odb ;
$(TOP)/7_route.def: $(TOP)/7_route.odb ;
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# pictures, with the bank's abstract
$(TOP)/5_place.png $(TOP)/5_place_congestion.png &: $(TOP)/5_place.def $(TOP)/agg_bank.lef flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP) STAGE=5_place $(PIN) openroad -no_init -threads $(THREADS) -exit flow/top_picture.tcl \
	  > $(TOP)/5_place.picture.log 2>&1 || { tail -20 $(TOP)/5_place.picture.log; exit 1; }

$(TOP)/7_route.png: $(TOP)/7_route.def $(TOP)/agg_bank.lef flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP) STAGE=7_route $(PIN) openroad -no_init -threads $(THREADS) -exit flow/top_picture.tcl \
	  > $(TOP)/7_route.picture.log 2>&1 || { tail -20 $(TOP)/7_route.picture.log; exit 1; }

$(TOP)/final.png: $(TOP)/final.def $(TOP)/agg_bank.lef flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP) STAGE=final $(PIN) openroad -no_init -threads $(THREADS) -exit flow/top_picture.tcl \
	  > $(TOP)/final.picture.log 2>&1 || { tail -20 $(TOP)/final.picture.log; exit 1; }

# sign-off
# A whole run takes a while, so it is left to its own target and never
# started by the layout steps.
signoff-top: $(TOP)/final.def $(TOP)/final.gds $(TOP)/1_synth.v views-bank
	$(PIN) signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(call signoff_flags,quelea_agg) --out build/signoff/quelea_agg
