# Quelea-AGG build: synthesis and the bank's layout steps

# Thread counts. A layout stage's result depends on its thread count, so
# each level's stages are pinned to the count that made the recorded
# layouts, and THREADS on the command line does not change them; sign-off
# runs and checks take THREADS. CPU_FIRST moves the CPU
# list, so that two makes can run side by side.
THREADS ?= 8
BANK_THREADS ?= 4
TOP_THREADS ?= 8
ECO_THREADS ?= 3
CPU_FIRST ?= 0
CPUS ?= $(CPU_FIRST)-$(shell expr $(CPU_FIRST) + $(THREADS) - 1)
PIN = taskset -c $(CPUS)
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

include tools/tools.mk

BANK = build/agg_bank
TOP = build/quelea_agg
$(BANK)/% build/views/%: override THREADS = $(BANK_THREADS)
$(TOP)/%: override THREADS = $(TOP_THREADS)

# The register file comes from its Liberty view; rtl/macros holds its
# simulation model only.
BANK_RTL ?= rtl/quelea_pkg.sv rtl/quelea_clock_gate.sv rtl/agg_bank_port.sv \
  rtl/agg_bank_control.sv rtl/agg_bank_lookup.sv rtl/agg_bank_accumulate.sv \
  rtl/agg_bank_spill_queue.sv rtl/agg_bank_credit.sv rtl/agg_bank.sv rtl/agg_sram_2p.sv
TOP_RTL ?= $(filter-out $(BANK_RTL),$(wildcard rtl/*.sv)) $(BANK_RTL)
KIT = flow/asap7.tcl

.DELETE_ON_ERROR:
.PHONY: synth-bank floorplan-bank pdn-bank scan-bank place-bank early-bank synth-top FORCE

synth-bank: $(BANK)/1_synth.v
floorplan-bank: $(BANK)/2_floorplan.odb
pdn-bank: $(BANK)/3_pdn.odb
scan-bank: $(BANK)/4_scan.odb
place-bank: $(BANK)/5_place.odb $(BANK)/5_place.png
synth-top: $(TOP)/1_synth.v

# content stamps
# A stamp holds the sum of a stage's inputs and commands, and is rewritten
# only when that sum changes, so a stage reruns on new content, not on new dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new.$$$$; \
	  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# bank synthesis
$(BANK)/1_synth.stamp: $(BANK_RTL) FORCE
	$(call stamp,$@,$(BANK_RTL) $(SYNTH_SCRIPT) $(KIT) constraints/agg_bank_func.sdc,$(SYNTH_ID))

$(BANK)/1_synth.v: $(BANK)/1_synth.stamp
	$(SYNTH_RUN) agg_bank $(BANK) constraints/agg_bank_func.sdc $(BANK_RTL) > $(BANK)/1_synth.log 2>&1 \
	  || { tail -20 $(BANK)/1_synth.log; exit 1; }

# bank layout
BANK_FLOW = $(KIT) flow/agg_bank.tcl constraints/agg_bank_func.sdc constraints/agg_bank_flow.sdc

$(BANK)/2_floorplan.stamp: $(BANK)/1_synth.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/3_pdn.stamp: $(BANK)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/pdn.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/4_scan.stamp: $(BANK)/3_pdn.odb FORCE
	$(call stamp,$@,$< flow/scan.tcl flow/spares.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/5_place.stamp: $(BANK)/4_scan.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/spares.tcl $(BANK_FLOW),$(PNR_ID))

$(BANK)/2_floorplan.odb: $(BANK)/2_floorplan.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/floorplan.tcl > $(BANK)/2_floorplan.log 2>&1 \
	  || { tail -20 $(BANK)/2_floorplan.log; exit 1; }

$(BANK)/3_pdn.odb: $(BANK)/3_pdn.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/pdn.tcl > $(BANK)/3_pdn.log 2>&1 \
	  || { tail -20 $(BANK)/3_pdn.log; exit 1; }

$(BANK)/4_scan.odb: $(BANK)/4_scan.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/scan.tcl > $(BANK)/4_scan.log 2>&1 \
	  || { tail -20 $(BANK)/4_scan.log; exit 1; }

$(BANK)/5_place.odb: $(BANK)/5_place.stamp
	DESIGN=agg_bank RESULTS=$(BANK) $(PNR_RUN) flow/place.tcl > $(BANK)/5_place.log 2>&1 \
	  || { tail -20 $(BANK)/5_place.log; exit 1; }

# pictures
$(BANK)/5_place.def: $(BANK)/5_place.odb ;

%.png: %.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< $(PIN) openroad -no_init -exit flow/picture.tcl > $*.picture.log 2>&1

# early sign-off of the placed bank
BANK_SIGNOFF ?= signoff/agg_bank.toml
early-bank: $(BANK)/5_place.odb
	signoff run $(BANK_SIGNOFF) --early $(BANK)/5_place.def

# top synthesis, with the bank as a black box
$(TOP)/1_synth.stamp: $(TOP_RTL) FORCE
	$(call stamp,$@,$(TOP_RTL) $(SYNTH_SCRIPT) $(KIT) constraints/quelea_agg_func.sdc,$(SYNTH_ID))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(SYNTH_RUN) quelea_agg $(TOP) constraints/quelea_agg_func.sdc -blackbox agg_bank $(TOP_RTL) > $(TOP)/1_synth.log 2>&1 \
	  || { tail -20 $(TOP)/1_synth.log; exit 1; }

# top layout steps
include flow/top.mk
include tools/equiv.mk
include flow/bank_back.mk
include ci.mk
include checks.mk
include eco/eco.mk
include doc.mk
include signoff.mk
include handoff.mk
include bench.mk
