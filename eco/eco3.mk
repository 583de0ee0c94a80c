# ECO 3: saturating count on the ECO revision, included by eco/eco.mk

ECO3 = build/eco3
$(ECO3)/%: override THREADS = $(ECO_THREADS)
ECO3_PATCHES = $(ECO_PATCHES) eco/count_saturate.patch eco/interface_count.patch
ECO3_BANK = $(ECO3)/agg_bank
ECO3_BANK_RTL = $(patsubst rtl/%,$(ECO3)/rtl/%,$(BANK_RTL))
ECO3_TRIAL = $(ECO3)/trial

.PHONY: eco3-rtl eco3-bank-synth eco3-bank-proof eco3-proof-mutants eco3-trial eco3-trial-equiv

eco3-rtl: $(ECO3)/rtl/patched
eco3-bank-synth: $(ECO3_BANK)/1_synth.v
eco3-bank-proof: $(ECO3)/bank_saturate/PASS

# patched copies
# The ECO revision's patches go first, then ECO 3's own.
$(ECO3)/rtl.stamp: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO3_PATCHES),patch -p1)

$(ECO3)/rtl/patched: $(ECO3)/rtl.stamp
	rm -rf $(ECO3)/rtl $(ECO3)/tb $(ECO3)/doc
	mkdir -p $(ECO3)/rtl $(ECO3)/tb $(ECO3)/doc
	cp -r rtl/. $(ECO3)/rtl/
	cp -r tb/. $(ECO3)/tb/
	cp doc/interface.rst $(ECO3)/doc/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3) < $$patch || exit 1; done
	touch $@

$(ECO3_BANK_RTL): $(ECO3)/rtl/patched ;

# bank synthesis
$(ECO3_BANK)/1_synth.stamp: $(ECO3)/rtl/patched FORCE
	$(call stamp,$@,$(ECO3_BANK_RTL) $(SYNTH_SCRIPT) $(KIT) constraints/agg_bank_func.sdc,$(SYNTH_ID))

$(ECO3_BANK)/1_synth.v: $(ECO3_BANK)/1_synth.stamp
	$(SYNTH_RUN) agg_bank $(ECO3_BANK) constraints/agg_bank_func.sdc $(ECO3_BANK_RTL) > $(ECO3_BANK)/1_synth.log 2>&1 \
	  || { tail -20 $(ECO3_BANK)/1_synth.log; exit 1; }

# saturation proof, task count
# An undecided proof leaves no PASS file, so the target fails.
ECO3_PROOF_INPUTS = eco/bank_saturate.sby eco/bank_saturate_check.sv $(ECO3)/rtl/quelea_pkg.sv \
  $(ECO3)/rtl/quelea_clock_gate.sv $(ECO3)/rtl/agg_bank_accumulate.sv

$(ECO3)/bank_saturate.stamp: $(ECO3)/rtl/patched FORCE
	$(call stamp,$@,$(ECO3_PROOF_INPUTS),sby count)

$(ECO3)/bank_saturate/PASS: $(ECO3)/bank_saturate.stamp
	$(PIN) sby -f eco/bank_saturate.sby -d $(ECO3)/bank_saturate count > $(ECO3)/bank_saturate.log 2>&1 \
	  || { tail -20 $(ECO3)/bank_saturate.log; exit 1; }
	@tail -1 $(ECO3)/bank_saturate.log

# faulty stages
# Each copy of the patched stage carries one fault, and the proof must end in
# FAIL on every one of them. An error or an undecided run counts as a miss,
# and so does a fault that leaves the file unchanged.
#   flag: the flag ignores the count
#   written: the history register takes the wrapped count
#   below: the count stops at 2^32 - 2
ECO3_MUTANTS = $(ECO3)/mutants
ECO3_FAULT_flag = s/\(sum_carry \|\| count_carry\)/sum_carry/
ECO3_FAULT_written = s/history_count <= count_result;/history_count <= count_total;/
ECO3_FAULT_below = s/count_total \| \{COUNT_WIDTH\{count_carry\}\};/(count_total | {COUNT_WIDTH{count_carry}}) - count_carry;/

eco3-proof-mutants: $(ECO3)/rtl/patched
	rm -rf $(ECO3_MUTANTS)
	@status=0; \
	for fault in flag written below; do \
	  dir=$(ECO3_MUTANTS)/$$fault; \
	  mkdir -p $$dir; \
	  case $$fault in \
	    flag) rule='$(ECO3_FAULT_flag)';; \
	    written) rule='$(ECO3_FAULT_written)';; \
	    below) rule='$(ECO3_FAULT_below)';; \
	  esac; \
	  perl -pe "$$rule" $(ECO3)/rtl/agg_bank_accumulate.sv > $$dir/agg_bank_accumulate.sv; \
	  sed 's#^$(ECO3)/rtl/agg_bank_accumulate.sv#agg_bank_accumulate.sv '"$$dir"'/agg_bank_accumulate.sv#' \
	    eco/bank_saturate.sby > $$dir/proof.sby; \
	  if cmp -s $$dir/agg_bank_accumulate.sv $(ECO3)/rtl/agg_bank_accumulate.sv; then \
	    echo "$$fault: fault not applied"; status=1; continue; \
	  fi; \
	  $(PIN) sby -f $$dir/proof.sby -d $$dir/proof count > $$dir/proof.log 2>&1; \
	  if [ -e $$dir/proof/FAIL ]; then echo "$$fault: proof fails, as it must"; \
	  else echo "$$fault: proof did not fail (see $$dir/proof.log)"; status=1; fi; \
	done; \
	exit $$status

# trial
# ECO 3 with new cells on a copy of a routed ECO bank, to count its gates and
# time the count loop before the spare cells are chosen. ECO3_TRIAL_FROM names
# the folder of the routed ECO bank (final.odb and final.spef). Variant new
# places the cells where they serve and lets repair size them. Variant
# cluster starts them in one block at fixed sizes, as unsized spares would
# be.
ECO3_TRIAL_FROM ?= $(ECO_BANK)
ECO3_TRIAL_VARIANTS = new cluster
ECO3_TRIAL_DATABASES = $(foreach variant,$(ECO3_TRIAL_VARIANTS),$(ECO3_TRIAL)/$(variant)/trial.odb)

eco3-trial: $(ECO3_TRIAL_DATABASES)

$(ECO3_TRIAL)/trial.stamp: $(ECO3_TRIAL_FROM)/final.odb FORCE
	$(call stamp,$@,$(ECO3_TRIAL_FROM)/final.odb $(ECO3_TRIAL_FROM)/final.spef eco/eco3_trial.tcl eco/cones.tcl $(BANK_FLOW),$(PNR_ID))

$(ECO3_TRIAL)/%/trial.odb: $(ECO3_TRIAL)/trial.stamp
	mkdir -p $(ECO3_TRIAL)/$*
	cp $(ECO3_TRIAL_FROM)/final.odb $(ECO3_TRIAL)/$*/start.odb
	cp $(ECO3_TRIAL_FROM)/final.spef $(ECO3_TRIAL)/$*/start.spef
	DESIGN=agg_bank RESULTS=$(ECO3_TRIAL)/$* VARIANT=$* $(PNR_RUN) eco/eco3_trial.tcl > $(ECO3_TRIAL)/$*/trial.log 2>&1 \
	  || { tail -20 $(ECO3_TRIAL)/$*/trial.log; exit 1; }
	@grep "^eco3:" $(ECO3_TRIAL)/$*/trial.log

# equivalence of the trial's netlists with the ECO 3 RTL
# The gates are made by hand, so the trial's counts and timing hold only if
# they do what the patched RTL says.
eco3-trial-equiv: $(ECO3_TRIAL_DATABASES) $(ECO3_BANK)/1_synth.v
	@for variant in $(ECO3_TRIAL_VARIANTS); do \
	  dir=$(ECO3_TRIAL)/$$variant; \
	  $(ECO_EQUIV) --top agg_bank --clock clk_core --netlist $$dir/trial.v --stages $(ECO3_BANK)/1_synth.stages \
	    --out $$dir/equiv $(ECO3_BANK_RTL) > $$dir/equiv.log 2>&1 || { tail -20 $$dir/equiv.log; exit 1; }; \
	  echo "$$variant: `tail -1 $$dir/equiv.log`"; \
	done

# ECO 3 layout
# eco/count_eco.tcl connects spares of the count cluster on a copy of the
# routed ECO bank and routes only the nets whose pins changed. No cell is
# added, removed, moved or resized. eco/masks.py names the masks that
# changed and fails if a clock or supply net did.
.PHONY: eco3-bank eco3-bank-equiv eco3-bank-views eco3-top signoff-eco3-bank signoff-eco3-top check-spares-eco3

ECO3_BANK_VIEWS = $(ECO3)/views/agg_bank
ECO3_BANK_SIGNOFF = signoff/agg_bank_eco3.toml
ECO3_TOP = $(ECO3)/quelea_agg
ECO3_TOP_SIGNOFF = signoff/quelea_agg_eco3.toml

eco3-bank: $(ECO3_BANK)/final.gds $(ECO3_BANK)/masks.txt
eco3-bank-equiv: $(ECO3_BANK)/equiv.log
eco3-bank-views: $(ECO3_BANK_VIEWS)/agg_bank.lef $(foreach corner,$(BANK_CORNERS),$(ECO3_BANK_VIEWS)/agg_bank_$(corner).lib) $(ECO3_BANK_VIEWS)/insertion.txt
eco3-top: $(ECO3_TOP)/final.gds

$(ECO3_BANK)/final.stamp: $(ECO_BANK)/final.odb FORCE
	$(call stamp,$@,$(ECO_BANK)/final.odb $(ECO_BANK)/final.spef eco/count_eco.tcl eco/cones.tcl eco/upper_wire.tcl $(BANK_FLOW),$(PNR_ID))

$(ECO3_BANK)/final.odb: $(ECO3_BANK)/final.stamp
	cp $(ECO_BANK)/final.odb $(ECO3_BANK)/start.odb
	cp $(ECO_BANK)/final.spef $(ECO3_BANK)/start.spef
	DESIGN=agg_bank RESULTS=$(ECO3_BANK) $(PNR_RUN) eco/count_eco.tcl > $(ECO3_BANK)/final.log 2>&1 \
	  || { tail -20 $(ECO3_BANK)/final.log; exit 1; }
	@grep "^eco3:" $(ECO3_BANK)/final.log

$(ECO3_BANK)/final.def $(ECO3_BANK)/final.v $(ECO3_BANK)/final.spef $(ECO3_BANK)/used_spares.txt: $(ECO3_BANK)/final.odb ;

$(ECO3_BANK)/masks.txt: $(ECO3_BANK)/final.def $(ECO_BANK)/final.def eco/masks.py
	$(PYTHON) eco/masks.py $(ECO_BANK)/final.def $(ECO3_BANK)/final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(ECO3_BANK)/final_gds.stamp: $(ECO3_BANK)/final.def FORCE
	$(call stamp,$@,$< flow/gds.py $(KIT),$(PYTHON) $(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(ECO3_BANK)/final.gds: $(ECO3_BANK)/final_gds.stamp
	$(PIN) $(PYTHON) flow/gds.py agg_bank $(ECO3_BANK)/final.def $@ > $(ECO3_BANK)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO3_BANK)/final_gds.log; exit 1; }

# picture of ECO 3's wiring: the changed nets' wires on M1 to M4 by layer,
# their kept wires on M5 and M6 in white, the register files and the count
# cluster (doc/images/agg_bank_eco3.png is a copy)
.PHONY: eco3-picture
eco3-picture: $(ECO3_BANK)/eco3_change.png

$(ECO3_BANK)/eco3_change.png: $(ECO3_BANK)/final.def $(ECO_BANK)/final.def eco/eco3_picture.py eco/masks.py
	$(PIN) $(PYTHON) eco/eco3_picture.py $(ECO_BANK)/final.def $(ECO3_BANK)/final.def $@ \
	  --cluster 61.8,20.8,67.9,27.3 --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# equivalence of the ECO 3 bank with its patched RTL
$(ECO3_BANK)/equiv.log: $(ECO3_BANK)/final.v $(ECO3_BANK)/1_synth.v
	$(ECO_EQUIV) --top agg_bank --clock clk_core --netlist $(ECO3_BANK)/final.v --stages $(ECO3_BANK)/1_synth.stages \
	  --out $(ECO3_BANK)/equiv $(ECO3_BANK_RTL) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

# views, one session a corner
ECO3_BANK_VIEW_INPUTS = $(ECO3_BANK)/final.odb flow/views.tcl $(KIT) flow/agg_bank.tcl constraints/agg_bank_views.sdc

$(ECO3_BANK_VIEWS)/agg_bank.stamp: $(ECO3_BANK)/final.odb FORCE
	$(call stamp,$@,$(ECO3_BANK_VIEW_INPUTS),$(PNR_ID))

$(ECO3_BANK_VIEWS)/agg_bank.lef $(ECO3_BANK_VIEWS)/agg_bank_SS.lib &: $(ECO3_BANK_VIEWS)/agg_bank.stamp
	DESIGN=agg_bank RESULTS=$(ECO3_BANK) VIEWS=$(ECO3_BANK_VIEWS) CORNER=SS $(PNR_RUN) flow/views.tcl \
	  > $(ECO3_BANK_VIEWS)/agg_bank_SS.log 2>&1 || { tail -20 $(ECO3_BANK_VIEWS)/agg_bank_SS.log; exit 1; }

$(ECO3_BANK_VIEWS)/agg_bank_TT.lib $(ECO3_BANK_VIEWS)/agg_bank_FF.lib: $(ECO3_BANK_VIEWS)/agg_bank_%.lib: $(ECO3_BANK_VIEWS)/agg_bank.stamp
	DESIGN=agg_bank RESULTS=$(ECO3_BANK) VIEWS=$(ECO3_BANK_VIEWS) CORNER=$* $(PNR_RUN) flow/views.tcl \
	  > $(ECO3_BANK_VIEWS)/agg_bank_$*.log 2>&1 || { tail -20 $(ECO3_BANK_VIEWS)/agg_bank_$*.log; exit 1; }

# The ECO 3 bank keeps the ECO bank's clock tree, so its published insertion
# delays must equal the ECO bank's before the top takes its views.
$(ECO3_BANK_VIEWS)/insertion.txt: $(ECO3_BANK_VIEWS)/agg_bank_SS.lib $(ECO3_BANK_VIEWS)/agg_bank_FF.lib \
  $(ECO_BANK_VIEWS)/agg_bank_SS.lib $(ECO_BANK_VIEWS)/agg_bank_FF.lib scripts/view_insertion.py
	$(PYTHON) scripts/view_insertion.py $(ECO_BANK_VIEWS) $(ECO3_BANK_VIEWS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# the ECO top's layout, unchanged, with the ECO 3 banks
$(ECO3_TOP)/final_gds.stamp: $(ECO_TOP)/final.def $(ECO3_BANK_VIEWS)/agg_bank.lef $(ECO3_BANK)/final.gds FORCE
	$(call stamp,$@,$(ECO_TOP)/final.def $(ECO3_BANK_VIEWS)/agg_bank.lef $(ECO3_BANK)/final.gds flow/top_gds.py flow/gds.py $(KIT),$(PYTHON))

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/final_gds.stamp $(ECO3_BANK_VIEWS)/insertion.txt
	$(PIN) $(PYTHON) flow/top_gds.py quelea_agg $(ECO_TOP)/final.def $(ECO3_BANK_VIEWS)/agg_bank.lef $(ECO3_BANK)/final.gds $@ \
	  > $(ECO3_TOP)/final_gds.log 2>&1 || { tail -20 $(ECO3_TOP)/final_gds.log; exit 1; }

# sign-off
signoff-eco3-bank: $(ECO3_BANK)/final.def $(ECO3_BANK)/final.gds $(ECO3_BANK)/1_synth.v $(ECO3_BANK)/masks.txt
	$(PIN) signoff run $(ECO3_BANK_SIGNOFF) -j $(SIGNOFF_JOBS) $(call signoff_flags,agg_bank-eco3) --out $(ECO3)/signoff/agg_bank

signoff-eco3-top: $(ECO3_TOP)/final.gds $(ECO_TOP)/final.def $(ECO_TOP)/1_synth.v eco3-bank-views
	$(PIN) signoff run $(ECO3_TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(call signoff_flags,quelea_agg-eco3) --out $(ECO3)/signoff/quelea_agg

check-spares-eco3: $(ECO3_BANK)/used_spares.txt
	$(call check_spares,agg_bank,$(ECO3_BANK)/final.odb,1,$(ECO3_BANK)/used_spares.txt,agg_bank_eco3)
