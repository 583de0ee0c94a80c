# Hand-off views of both levels and every revision, and the pin orders

HANDOFF ?= build/handoff
# With no, every view is taken as it stands in build/ and nothing is rebuilt.
# A view that is missing still fails.
HANDOFF_REBUILD ?= yes

.PHONY: handoff handoff-views pin-orders

# top abstracts
# Only the hand-off needs the top's LEF. The ECO keeps the pins and the
# outline, but each revision still gets its own.
TOP_VIEWS_DIR = build/views/quelea_agg
ECO_TOP_VIEWS = $(ECO)/views/quelea_agg

$(TOP_VIEWS_DIR)/quelea_agg.stamp: $(TOP)/final.odb FORCE
	$(call stamp,$@,$(TOP)/final.odb flow/top_abstract.tcl,$(PNR_ID))

$(TOP_VIEWS_DIR)/quelea_agg.lef: $(TOP_VIEWS_DIR)/quelea_agg.stamp
	DATABASE=$(TOP)/final.odb LEF=$@ $(PNR_RUN) flow/top_abstract.tcl > $(TOP_VIEWS_DIR)/quelea_agg.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS_DIR)/quelea_agg.log; exit 1; }

$(ECO_TOP_VIEWS)/quelea_agg.stamp: $(ECO_TOP)/final.odb FORCE
	$(call stamp,$@,$(ECO_TOP)/final.odb flow/top_abstract.tcl,$(PNR_ID))

$(ECO_TOP_VIEWS)/quelea_agg.lef: $(ECO_TOP_VIEWS)/quelea_agg.stamp
	DATABASE=$(ECO_TOP)/final.odb LEF=$@ $(PNR_RUN) flow/top_abstract.tcl > $(ECO_TOP_VIEWS)/quelea_agg.log 2>&1 \
	  || { tail -20 $(ECO_TOP_VIEWS)/quelea_agg.log; exit 1; }

# parasitics
# The finish steps write final.spef beside final.odb.
$(BANK)/final.spef $(TOP)/final.spef: %/final.spef: %/final.odb ;

# views
# $(call handoff_view,FILE,SOURCE,LOG,STAMP,WHAT) copies SOURCE, which the
# stage with LOG and STAMP made, to FILE under the hand-off folder.
HANDOFF_FILES =

define handoff_view
HANDOFF_FILES += $(1)
HANDOFF_SOURCE.$(1) = $(2)
HANDOFF_LOG.$(1) = $(3)
HANDOFF_STAMP.$(1) = $(4)
HANDOFF_WHAT.$(1) = $(5)
endef

# bank first
# The top reads the bank's views and GDS by their content and never builds
# them, so the bank's entries must come ahead of the top's.
define handoff_bank
$(eval $(call handoff_view,$(1)/agg_bank/agg_bank.v,$(2)/final.v,$(2)/final.log,$(2)/final.stamp,netlist with scan chains))
$(eval $(call handoff_view,$(1)/agg_bank/agg_bank.gds,$(2)/final.gds,$(2)/final_gds.log,$(2)/final_gds.stamp,layout))
$(eval $(call handoff_view,$(1)/agg_bank/agg_bank.lef,$(3)/agg_bank.lef,$(3)/agg_bank_SS.log,$(3)/agg_bank.stamp,abstract))
$(foreach corner,$(BANK_CORNERS),$(eval $(call handoff_view,$(1)/agg_bank/agg_bank_$(corner).lib,$(3)/agg_bank_$(corner).lib,$(3)/agg_bank_$(corner).log,$(3)/agg_bank.stamp,timing view at $(corner))))
$(eval $(call handoff_view,$(1)/agg_bank/agg_bank.spef,$(2)/final.spef,$(2)/final.log,$(2)/final.stamp,parasitics of the final layout))
endef

define handoff_top
$(eval $(call handoff_view,$(1)/quelea_agg/quelea_agg.v,$(2)/final.v,$(2)/final.log,$(2)/final.stamp,netlist with scan chains and eight agg_bank cells))
$(eval $(call handoff_view,$(1)/quelea_agg/quelea_agg.gds,$(2)/final.gds,$(2)/final_gds.log,$(2)/final_gds.stamp,layout with the banks merged))
$(eval $(call handoff_view,$(1)/quelea_agg/quelea_agg.lef,$(3)/quelea_agg.lef,$(3)/quelea_agg.log,$(3)/quelea_agg.stamp,abstract))
$(eval $(call handoff_view,$(1)/quelea_agg/quelea_agg.spef,$(2)/final.spef,$(2)/final.log,$(2)/final.stamp,parasitics of the final layout))
endef

$(eval $(call handoff_bank,base,$(BANK),$(BANK_VIEWS_DIR)))
$(eval $(call handoff_bank,eco,$(ECO_BANK),$(ECO_BANK_VIEWS)))
$(eval $(call handoff_top,base,$(TOP),$(TOP_VIEWS_DIR)))
$(eval $(call handoff_top,eco,$(ECO_TOP),$(ECO_TOP_VIEWS)))

# ECO 3: its banks, and the ECO top's netlist, abstract and parasitics with
# the GDS that merges the ECO 3 banks
$(eval $(call handoff_bank,eco3,$(ECO3_BANK),$(ECO3_BANK_VIEWS)))
$(eval $(call handoff_view,eco3/quelea_agg/quelea_agg.v,$(ECO_TOP)/final.v,$(ECO_TOP)/final.log,$(ECO_TOP)/final.stamp,netlist of the ECO top with scan chains and eight agg_bank cells))
$(eval $(call handoff_view,eco3/quelea_agg/quelea_agg.gds,$(ECO3_TOP)/final.gds,$(ECO3_TOP)/final_gds.log,$(ECO3_TOP)/final_gds.stamp,layout of the ECO top with the ECO 3 banks merged))
$(eval $(call handoff_view,eco3/quelea_agg/quelea_agg.lef,$(ECO_TOP_VIEWS)/quelea_agg.lef,$(ECO_TOP_VIEWS)/quelea_agg.log,$(ECO_TOP_VIEWS)/quelea_agg.stamp,abstract))
$(eval $(call handoff_view,eco3/quelea_agg/quelea_agg.spef,$(ECO_TOP)/final.spef,$(ECO_TOP)/final.log,$(ECO_TOP)/final.stamp,parasitics of the final layout))

# constraints by mode, the same files in every revision
$(foreach revision,base eco eco3,$(foreach level,agg_bank quelea_agg,$(foreach mode,func shift, \
  $(eval $(call handoff_view,$(revision)/$(level)/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc,,,constraints of $(mode) mode)))))

ifeq ($(HANDOFF_REBUILD),no)
define handoff_copy
$(HANDOFF)/$(1): FORCE
	@test -s $(HANDOFF_SOURCE.$(1)) || { echo "handoff: $(HANDOFF_SOURCE.$(1)) is missing"; exit 1; }
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE.$(1)) $$@
endef
else
define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF_SOURCE.$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
endif

$(foreach file,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(file))))

# pin orders and port budgets
# They are written from each revision's own routed DEF, so that they show the
# pins as delivered.
HANDOFF_DEF.base/agg_bank = $(BANK)/final.def
HANDOFF_DEF.eco/agg_bank = $(ECO_BANK)/final.def
HANDOFF_DEF.base/quelea_agg = $(TOP)/final.def
HANDOFF_DEF.eco/quelea_agg = $(ECO_TOP)/final.def
HANDOFF_CONFIG.base/agg_bank = signoff/agg_bank.toml
HANDOFF_CONFIG.eco/agg_bank = signoff/agg_bank_eco.toml
HANDOFF_CONFIG.base/quelea_agg = signoff/quelea_agg.toml
HANDOFF_CONFIG.eco/quelea_agg = signoff/quelea_agg_eco.toml
HANDOFF_PARTS = base/agg_bank eco/agg_bank base/quelea_agg eco/quelea_agg

define handoff_pins
HANDOFF_FILES += $(1)/$(notdir $(1)).pins.txt $(1)/$(notdir $(1)).budgets.txt
HANDOFF_SOURCE.$(1)/$(notdir $(1)).pins.txt = $(HANDOFF_DEF.$(1))
HANDOFF_LOG.$(1)/$(notdir $(1)).pins.txt = $(dir $(HANDOFF_DEF.$(1)))final.log
HANDOFF_STAMP.$(1)/$(notdir $(1)).pins.txt = $(dir $(HANDOFF_DEF.$(1)))final.stamp
HANDOFF_WHAT.$(1)/$(notdir $(1)).pins.txt = pin order, written by scripts/pin_order.py
HANDOFF_SOURCE.$(1)/$(notdir $(1)).budgets.txt = $(HANDOFF_CONFIG.$(1))
HANDOFF_WHAT.$(1)/$(notdir $(1)).budgets.txt = port budgets, written by scripts/port_budgets.py

$(HANDOFF)/$(1)/$(notdir $(1)).pins.txt: $(if $(filter no,$(HANDOFF_REBUILD)),FORCE,$(HANDOFF_DEF.$(1))) scripts/pin_order.py
	@test -s $(HANDOFF_DEF.$(1)) || { echo "handoff: $(HANDOFF_DEF.$(1)) is missing"; exit 1; }
	@mkdir -p $$(@D)
	$(PIN) $(PYTHON) scripts/pin_order.py $(HANDOFF_DEF.$(1)) $$@

$(HANDOFF)/$(1)/$(notdir $(1)).budgets.txt: $(HANDOFF)/$(1)/$(notdir $(1)).pins.txt $(HANDOFF_CONFIG.$(1)) scripts/port_budgets.py
	$(PIN) $(PYTHON) scripts/port_budgets.py --config $(HANDOFF_CONFIG.$(1)) --pins $$< --out $$@
endef

$(foreach part,$(HANDOFF_PARTS),$(eval $(call handoff_pins,$(part))))

# manifest
# Each row names the stage log and the input stamp of the run that made the
# file. With HANDOFF_REBUILD=no the files were not brought up to date, so no
# commit can be vouched for.
HANDOFF_COMMIT = $(if $(filter no,$(HANDOFF_REBUILD)),not rebuilt,$(shell git describe --always --dirty))

$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) FORCE
	@row() { \
	  log=-; written=-; stamp=-; \
	  if [ -n "$$4" ]; then \
	    test -s "$$4" || { echo "handoff: $$4 is missing" >&2; return 1; }; \
	    log=$$4; written=$$(date -u -r "$$4" '+%Y-%m-%d %H:%M'); \
	  fi; \
	  if [ -n "$$5" ]; then \
	    test -s "$$5" || { echo "handoff: $$5 is missing" >&2; return 1; }; \
	    stamp=$$(cut -c1-16 "$$5"); \
	  fi; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$$1" "$$2" "$$3" "$$log" "$$written" "$$stamp" \
	    "$$(sha256sum $(HANDOFF)/$$1 | cut -c1-16)" '$(HANDOFF_COMMIT)'; \
	}; \
	{ \
	  echo "# Generated by handoff.mk (make handoff); do not edit."; \
	  printf 'file\tview\tsource\tstage log\tlog written (UTC)\tinput stamp\tsha256\tcommit\n'; \
	  $(foreach file,$(HANDOFF_FILES),row '$(file)' '$(HANDOFF_WHAT.$(file))' '$(HANDOFF_SOURCE.$(file))' \
	    '$(HANDOFF_LOG.$(file))' '$(HANDOFF_STAMP.$(file))' &&) true; \
	} > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $@"

handoff-views: $(HANDOFF)/MANIFEST.tsv

# A hand-off must come from committed files, so a changed or unknown file in
# the checkout stops it before anything is built.
handoff:
ifneq ($(HANDOFF_REBUILD),no)
	@test -z "$$(git status --porcelain)" || { git status --short; echo "handoff: the checkout has uncommitted changes"; exit 1; }
endif
	$(MAKE) --no-print-directory handoff-views

# pin orders in doc/, from the base revision
PIN_ORDERS = doc/pins/agg_bank.pins.txt doc/pins/quelea_agg.pins.txt doc/pins/agg_bank.budgets.txt doc/pins/quelea_agg.budgets.txt

pin-orders: $(PIN_ORDERS)

doc/pins/agg_bank.pins.txt doc/pins/quelea_agg.pins.txt: doc/pins/%.pins.txt: \
  $(if $(filter no,$(HANDOFF_REBUILD)),FORCE,build/%/final.def) scripts/pin_order.py
	@test -s build/$*/final.def || { echo "pin-orders: build/$*/final.def is missing"; exit 1; }
	@mkdir -p doc/pins
	$(PIN) $(PYTHON) scripts/pin_order.py build/$*/final.def $@

doc/pins/%.budgets.txt: doc/pins/%.pins.txt signoff/%.toml signoff/%.limits.toml scripts/port_budgets.py
	$(PIN) $(PYTHON) scripts/port_budgets.py --config signoff/$*.toml --pins $< --out $@
