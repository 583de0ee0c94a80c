# Top level layout steps, included by the Makefile at the root

TOP_FLOW = $(KIT) flow/quelea_agg.tcl constraints/quelea_agg_func.sdc constraints/quelea_agg_flow.sdc

# The bank's views come from its latest database. One that exists is taken
# as it is, and only where none does is the bank built, through placement.
BANK_DB_FOUND := $(or $(wildcard $(BANK)/final.odb),$(lastword $(sort $(wildcard $(BANK)/[0-9]_*.odb))))
BANK_DB ?= $(or $(BANK_DB_FOUND),$(BANK)/5_place.odb)
BANK_VIEWS = $(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib $(TOP)/agg_bank_ff.lib

.PHONY: abstract-bank floorplan-top pdn-top place-top

abstract-bank: $(BANK_VIEWS)
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/5_place.odb $(TOP)/5_place.png

# bank views
$(TOP)/agg_bank.stamp: $(if $(BANK_DB_FOUND),,$(BANK)/5_place.odb) FORCE
	$(call stamp,$@,$(BANK_DB) flow/bank_abstract.tcl $(KIT) flow/quelea_agg.tcl constraints/agg_bank_views.sdc,$(PNR_RUN) $(PNR_VERSION))

$(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib &: $(TOP)/agg_bank.stamp
	BANK_DB=$(BANK_DB) CORNER=SS RESULTS=$(TOP) $(PNR_RUN) flow/bank_abstract.tcl > $(TOP)/agg_bank_ss.log 2>&1 \
	  || { tail -20 $(TOP)/agg_bank_ss.log; exit 1; }

$(TOP)/agg_bank_ff.lib: $(TOP)/agg_bank.stamp
	BANK_DB=$(BANK_DB) CORNER=FF RESULTS=$(TOP) $(PNR_RUN) flow/bank_abstract.tcl > $(TOP)/agg_bank_ff.log 2>&1 \
	  || { tail -20 $(TOP)/agg_bank_ff.log; exit 1; }

# top layout
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib FORCE
	$(call stamp,$@,$(TOP)/1_synth.v $(TOP)/agg_bank.lef $(TOP)/agg_bank_ss.lib flow/top_floorplan.tcl $(TOP_FLOW),$(PNR_RUN) $(PNR_VERSION))

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/top_pdn.tcl $(TOP_FLOW),$(PNR_RUN) $(PNR_VERSION))

$(TOP)/5_place.stamp: $(TOP)/3_pdn.odb $(TOP)/agg_bank_ss.lib FORCE
	$(call stamp,$@,$< $(TOP)/agg_bank_ss.lib flow/top_place.tcl $(TOP_FLOW),$(PNR_RUN) $(PNR_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_floorplan.tcl > $(TOP)/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP)/2_floorplan.log; exit 1; }

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_pdn.tcl > $(TOP)/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP)/3_pdn.log; exit 1; }

$(TOP)/5_place.odb: $(TOP)/5_place.stamp
	RESULTS=$(TOP) $(PNR_RUN) flow/top_place.tcl > $(TOP)/5_place.log 2>&1 \
	  || { tail -20 $(TOP)/5_place.log; exit 1; }

# pictures of the placed top, with the bank's abstract
$(TOP)/5_place.def: $(TOP)/5_place.odb ;

$(TOP)/5_place.png $(TOP)/5_place_congestion.png &: $(TOP)/5_place.def $(TOP)/agg_bank.lef flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(TOP) STAGE=5_place $(PIN) openroad -no_init -threads $(THREADS) -exit flow/top_picture.tcl \
	  > $(TOP)/5_place.picture.log 2>&1 || { tail -20 $(TOP)/5_place.picture.log; exit 1; }
