# ECO revision: functional ECOs on copies of the routed base databases,
# included by the Makefile at the root

include tools/eco.mk

ECO = build/eco
$(ECO)/%: override THREADS = $(ECO_THREADS)
ECO_PATCHES = eco/bank_saturate.patch eco/alloc_alternate.patch eco/interface.patch
ECO_BANK = $(ECO)/agg_bank
ECO_BANK_RTL = $(patsubst rtl/%,$(ECO)/rtl/%,$(BANK_RTL))
ECO_BANK_VIEWS = $(ECO)/views/agg_bank
ECO_BANK_SIGNOFF = signoff/agg_bank_eco.toml
ECO_TOP = $(ECO)/quelea_agg
ECO_TOP_TRIAL = $(ECO_TOP)/trial
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
ECO_TOP_SIGNOFF = signoff/quelea_agg_eco.toml

.PHONY: eco-rtl eco-bank eco-bank-proof eco-bank-equiv eco-bank-views signoff-eco-bank

eco-rtl: $(ECO)/rtl/patched
eco-bank: $(ECO_BANK)/final.gds
eco-bank-proof: $(ECO)/bank_saturate/PASS
eco-bank-equiv: $(ECO_BANK)/equiv.log
eco-bank-views: $(ECO_BANK_VIEWS)/agg_bank.lef $(foreach corner,$(BANK_CORNERS),$(ECO_BANK_VIEWS)/agg_bank_$(corner).lib)

# patched copies
# The RTL, the testbench and the interface are copied whole and patched in
# build/eco, so the base revision's files stay as they are.
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.json doc/interface.rst))

$(ECO)/rtl.stamp: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),patch -p1)

$(ECO)/rtl/patched: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/doc
	mkdir -p $(ECO)/rtl $(ECO)/tb $(ECO)/doc
	cp -r rtl/. $(ECO)/rtl/
	cp -r tb/. $(ECO)/tb/
	cp doc/interface.rst $(ECO)/doc/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	touch $@

$(sort $(ECO_BANK_RTL) $(ECO_TOP_RTL)): $(ECO)/rtl/patched ;

# bank synthesis
$(ECO_BANK)/1_synth.stamp: $(ECO)/rtl/patched FORCE
	$(call stamp,$@,$(ECO_BANK_RTL) $(SYNTH_SCRIPT) $(KIT) constraints/agg_bank_func.sdc,$(SYNTH_ID))

$(ECO_BANK)/1_synth.v: $(ECO_BANK)/1_synth.stamp
	$(SYNTH_RUN) agg_bank $(ECO_BANK) constraints/agg_bank_func.sdc $(ECO_BANK_RTL) > $(ECO_BANK)/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/1_synth.log; exit 1; }

# bank ECO
# The script works on a copy of the base bank's final database.
$(ECO_BANK)/final.stamp: $(ECO_BANK)/1_synth.v $(BANK)/final.odb FORCE
	$(call stamp,$@,$(BANK)/final.odb $(ECO_BANK)/1_synth.v eco/bank_eco.tcl eco/cones.tcl $(BANK_FLOW),$(PNR_ID))

$(ECO_BANK)/final.odb: $(ECO_BANK)/final.stamp
	cp $(BANK)/final.odb $(ECO_BANK)/start.odb
	DESIGN=agg_bank RESULTS=$(ECO_BANK) NETLIST=$(ECO_BANK)/1_synth.v $(PNR_RUN) eco/bank_eco.tcl \
	  > $(ECO_BANK)/final.log 2>&1 || { tail -20 $(ECO_BANK)/final.log; exit 1; }
	@grep "^eco:" $(ECO_BANK)/final.log

$(ECO_BANK)/final.def $(ECO_BANK)/final.v $(ECO_BANK)/final.spef: $(ECO_BANK)/final.odb ;

$(ECO_BANK)/final_gds.stamp: $(ECO_BANK)/final.def FORCE
	$(call stamp,$@,$< flow/gds.py $(KIT),$(PYTHON) $(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(ECO_BANK)/final.gds: $(ECO_BANK)/final_gds.stamp
	$(PIN) $(PYTHON) flow/gds.py agg_bank $(ECO_BANK)/final.def $@ > $(ECO_BANK)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_BANK)/final_gds.log; exit 1; }

# saturation proof
# An undecided proof leaves no PASS file, so the target fails.
$(ECO)/bank_saturate.stamp: $(ECO)/rtl/patched FORCE
	$(call stamp,$@,eco/bank_saturate.sby eco/bank_saturate_check.sv $(ECO)/rtl/quelea_pkg.sv $(ECO)/rtl/quelea_clock_gate.sv $(ECO)/rtl/agg_bank_accumulate.sv,sby)

$(ECO)/bank_saturate/PASS: $(ECO)/bank_saturate.stamp
	$(PIN) sby -f eco/bank_saturate.sby -d $(ECO)/bank_saturate > $(ECO)/bank_saturate.log 2>&1 \
	  || { tail -20 $(ECO)/bank_saturate.log; exit 1; }
	@tail -1 $(ECO)/bank_saturate.log

# equivalence of the ECO bank with the patched RTL
$(ECO_BANK)/equiv.log: $(ECO_BANK)/final.v $(ECO_BANK)/1_synth.v
	$(ECO_EQUIV) --top agg_bank --clock clk_core --netlist $(ECO_BANK)/final.v --stages $(ECO_BANK)/1_synth.stages \
	  --out $(ECO_BANK)/equiv $(ECO_BANK_RTL) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

# abstract and timing views of the ECO bank, one session a corner
ECO_BANK_VIEW_INPUTS = $(ECO_BANK)/final.odb flow/views.tcl $(KIT) flow/agg_bank.tcl constraints/agg_bank_views.sdc

$(ECO_BANK_VIEWS)/agg_bank.stamp: $(ECO_BANK)/final.odb FORCE
	$(call stamp,$@,$(ECO_BANK_VIEW_INPUTS),$(PNR_ID))

$(ECO_BANK_VIEWS)/agg_bank.lef $(ECO_BANK_VIEWS)/agg_bank_SS.lib &: $(ECO_BANK_VIEWS)/agg_bank.stamp
	DESIGN=agg_bank RESULTS=$(ECO_BANK) VIEWS=$(ECO_BANK_VIEWS) CORNER=SS $(PNR_RUN) flow/views.tcl \
	  > $(ECO_BANK_VIEWS)/agg_bank_SS.log 2>&1 || { tail -20 $(ECO_BANK_VIEWS)/agg_bank_SS.log; exit 1; }

$(ECO_BANK_VIEWS)/agg_bank_TT.lib $(ECO_BANK_VIEWS)/agg_bank_FF.lib: $(ECO_BANK_VIEWS)/agg_bank_%.lib: $(ECO_BANK_VIEWS)/agg_bank.stamp
	DESIGN=agg_bank RESULTS=$(ECO_BANK) VIEWS=$(ECO_BANK_VIEWS) CORNER=$* $(PNR_RUN) flow/views.tcl \
	  > $(ECO_BANK_VIEWS)/agg_bank_$*.log 2>&1 || { tail -20 $(ECO_BANK_VIEWS)/agg_bank_$*.log; exit 1; }

# sign-off of the ECO bank
signoff-eco-bank: $(ECO_BANK)/final.def $(ECO_BANK)/final.gds $(ECO_BANK)/1_synth.v
	$(PIN) signoff run $(ECO_BANK_SIGNOFF) -j $(SIGNOFF_JOBS) $(call signoff_flags,agg_bank-eco) --out $(ECO)/signoff/agg_bank

# top synthesis, with the bank as a black box
# The ECO top is not made from this netlist. Sign-off reads it as the
# revision's synthesis, and equivalence takes its hints.
.PHONY: eco-top eco-top-trial eco-top-equiv signoff-eco-top

eco-top: $(ECO_TOP)/final.gds
eco-top-trial: $(ECO_TOP_TRIAL)/placed.odb
eco-top-equiv: $(ECO_TOP)/equiv.log

$(ECO_TOP)/1_synth.stamp: $(ECO)/rtl/patched FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) $(SYNTH_SCRIPT) $(KIT) constraints/quelea_agg_func.sdc,$(SYNTH_ID))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.stamp
	$(SYNTH_RUN) quelea_agg $(ECO_TOP) constraints/quelea_agg_func.sdc -blackbox agg_bank $(ECO_TOP_RTL) > $(ECO_TOP)/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/1_synth.log; exit 1; }

# top ECO
# eco/top_eco.tcl gives the allocator's priority register its toggle on a
# copy of a base top database, and eco/count.py then holds the cells added
# and moved to the specification's limits. The trial runs on the placed top
# with its own bank views, the ECO on the routed top with the ECO bank's.
ECO_TOP_COUNT = $(PYTHON) eco/count.py --config $(ECO_TOP_SIGNOFF)

$(ECO_TOP_TRIAL)/placed.stamp: $(TOP)/5_place.odb FORCE
	$(call stamp,$@,$(TOP)/5_place.odb $(TOP)/5_place.def $(TOP)/agg_bank_ss.lib $(TOP)/agg_bank_ff.lib eco/top_eco.tcl eco/count.py $(ECO_TOP_SIGNOFF) $(TOP_FLOW),$(PNR_ID))

$(ECO_TOP_TRIAL)/placed.odb: $(ECO_TOP_TRIAL)/placed.stamp
	cp $(TOP)/5_place.odb $(ECO_TOP_TRIAL)/start.odb
	RESULTS=$(ECO_TOP_TRIAL) ROUTE=0 BANK_SLOW_LIB=$(TOP)/agg_bank_ss.lib BANK_FAST_LIB=$(TOP)/agg_bank_ff.lib \
	  $(PNR_RUN) eco/top_eco.tcl > $(ECO_TOP_TRIAL)/placed.log 2>&1 || { tail -20 $(ECO_TOP_TRIAL)/placed.log; exit 1; }
	@grep "^eco:" $(ECO_TOP_TRIAL)/placed.log
	$(ECO_TOP_COUNT) $(TOP)/5_place.def $(ECO_TOP_TRIAL)/placed.def > $(ECO_TOP_TRIAL)/count.log \
	  || { cat $(ECO_TOP_TRIAL)/count.log; exit 1; }
	@tail -1 $(ECO_TOP_TRIAL)/count.log

$(ECO_TOP_TRIAL)/placed.def $(ECO_TOP_TRIAL)/placed.v: $(ECO_TOP_TRIAL)/placed.odb ;

$(ECO_TOP)/final.stamp: $(TOP)/final.odb $(ECO_BANK_VIEWS)/agg_bank_SS.lib $(ECO_BANK_VIEWS)/agg_bank_FF.lib FORCE
	$(call stamp,$@,$(TOP)/final.odb $(TOP)/final.def $(ECO_BANK_VIEWS)/agg_bank_SS.lib $(ECO_BANK_VIEWS)/agg_bank_FF.lib eco/top_eco.tcl eco/count.py $(ECO_TOP_SIGNOFF) $(TOP_FLOW),$(PNR_ID))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	cp $(TOP)/final.odb $(ECO_TOP)/start.odb
	RESULTS=$(ECO_TOP) ROUTE=1 BANK_SLOW_LIB=$(ECO_BANK_VIEWS)/agg_bank_SS.lib BANK_FAST_LIB=$(ECO_BANK_VIEWS)/agg_bank_FF.lib \
	  $(PNR_RUN) eco/top_eco.tcl > $(ECO_TOP)/final.log 2>&1 || { tail -20 $(ECO_TOP)/final.log; exit 1; }
	@grep "^eco:" $(ECO_TOP)/final.log
	$(ECO_TOP_COUNT) $(TOP)/final.def $(ECO_TOP)/final.def > $(ECO_TOP)/count.log || { cat $(ECO_TOP)/count.log; exit 1; }
	@tail -1 $(ECO_TOP)/count.log

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final_gds.stamp: $(ECO_TOP)/final.def $(ECO_BANK_VIEWS)/agg_bank.lef $(ECO_BANK)/final.gds FORCE
	$(call stamp,$@,$(ECO_TOP)/final.def $(ECO_BANK_VIEWS)/agg_bank.lef $(ECO_BANK)/final.gds flow/top_gds.py flow/gds.py $(KIT),$(PYTHON))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final_gds.stamp
	$(PIN) $(PYTHON) flow/top_gds.py quelea_agg $(ECO_TOP)/final.def $(ECO_BANK_VIEWS)/agg_bank.lef $(ECO_BANK)/final.gds $@ \
	  > $(ECO_TOP)/final_gds.log 2>&1 || { tail -20 $(ECO_TOP)/final_gds.log; exit 1; }

# equivalence of the ECO top with the patched RTL, the bank a black box
$(ECO_TOP)/equiv.log: $(ECO_TOP)/final.v $(ECO_TOP)/1_synth.v $(ECO_BANK_VIEWS)/agg_bank_SS.lib
	$(ECO_EQUIV) --top quelea_agg --clock clk_core --clock clk_noc --blackbox agg_bank --lib $(abspath $(ECO_BANK_VIEWS)/agg_bank_SS.lib) \
	  --netlist $(ECO_TOP)/final.v --stages $(ECO_TOP)/1_synth.stages --out $(ECO_TOP)/equiv $(ECO_TOP_RTL) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

# sign-off of the ECO top, after the ECO bank's own run
signoff-eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/1_synth.v eco-bank-views
	$(PIN) signoff run $(ECO_TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(call signoff_flags,quelea_agg-eco) --out $(ECO)/signoff/quelea_agg
include eco/eco3.mk
