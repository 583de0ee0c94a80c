# The project's own checks, beside sign-off

CHECKS ?= build/checks
PYTHON ?= python3

include tools/checks.mk

# Each check reads what the flow left and builds nothing, so run the flow's
# stage first. A missing input fails the check.
BANK_PLACED ?= $(BANK)/5_place
TOP_PLACED ?= $(TOP)/5_place
latest_netlist = $(or $(wildcard $(1)/final.v),$(lastword $(sort $(wildcard $(1)/[0-9]_*.v))),$(1)/1_synth.v)
BANK_NETLIST ?= $(call latest_netlist,$(BANK))
TOP_NETLIST ?= $(call latest_netlist,$(TOP))
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

.PHONY: check-floorplan-bank check-floorplan-top check-vt check-chains-bank check-chains-top scan-shift-bank reset-x \
  flat-timing flat-timing-eco flat-timing-eco3 clock-metrics-bank clock-metrics-top check-spares-bank check-spares-bad check-spares-routed

check-floorplan-bank:
	$(PYTHON) scripts/check_floorplan.py $(BANK_PLACED).def

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py $(TOP_PLACED).def

check-vt:
	$(PYTHON) scripts/check_vt.py $(BANK_NETLIST) $(TOP_NETLIST)

check-chains-bank:
	$(PYTHON) scripts/check_chains.py $(BANK_PLACED).def

check-chains-top:
	$(PYTHON) scripts/check_chains.py $(TOP_PLACED).def

# spare cells
# $(call check_spares,LEVEL,DATABASE,HELD_FLOPS,USED,NAME) passes only on the check's closing PASS.
define check_spares
	@mkdir -p $(CHECKS)/spares
	@DESIGN=$(1) ODB=$(2) HELD_FLOPS=$(3) USED=$(4) $(PNR_RUN) scripts/check_spares.tcl > $(CHECKS)/spares/$(5).log 2>&1; \
	  status=$$?; echo "$(5):"; grep "^spare" $(CHECKS)/spares/$(5).log; \
	  test $$status -eq 0 && grep -q "^spare check: PASS" $(CHECKS)/spares/$(5).log
endef

check-spares-bank:
	$(call check_spares,agg_bank,$(BANK_PLACED).odb,0,,agg_bank_placed)

# The check must fail on a copy of the placed bank with four faults, and name each.
check-spares-bad:
	@mkdir -p $(CHECKS)/spares
	@DESIGN=agg_bank ODB=$(BANK_PLACED).odb BAD=$(CHECKS)/spares/bad.odb $(PNR_RUN) tests/cases/spares_bad.tcl \
	  > $(CHECKS)/spares/bad_edit.log 2>&1 || { tail -5 $(CHECKS)/spares/bad_edit.log; exit 1; }
	@! DESIGN=agg_bank ODB=$(CHECKS)/spares/bad.odb HELD_FLOPS=0 $(PNR_RUN) scripts/check_spares.tcl > $(CHECKS)/spares/bad.log 2>&1
	@grep "^spare check:" $(CHECKS)/spares/bad.log
	@grep -q "is not held" $(CHECKS)/spares/bad.log && grep -q "is not tied off" $(CHECKS)/spares/bad.log && \
	  grep -q "from the centre of cluster" $(CHECKS)/spares/bad.log && grep -q "planned 2" $(CHECKS)/spares/bad.log && \
	  grep -q "^spare check: FAIL (4)" $(CHECKS)/spares/bad.log

check-spares-routed:
	$(call check_spares,agg_bank,$(BANK)/final.odb,1,,agg_bank)
	$(call check_spares,agg_bank,$(ECO_BANK)/final.odb,1,,agg_bank_eco)
	$(call check_spares,quelea_agg,$(TOP)/final.odb,1,,quelea_agg)
	$(call check_spares,quelea_agg,$(ECO_TOP)/final.odb,1,,quelea_agg_eco)

scan-shift-bank:
	SIM_NETLIST_RUN='$(SCAN_SHIFT_RUN)' $(PYTHON) scripts/scan_shift.py $(BANK_PLACED).v --out $(CHECKS)/scan_shift_bank

# scan chains of the delivered layouts
# Each level and revision as it ships: the final DEF traced against the
# integration notes' table of chain lengths, and the final netlist shifted
# through every chain. A top is traced and simulated with the final bank of
# its own revision; the ECO 3 top is the ECO top with the ECO 3 banks.
NOTES = doc/integration.rst
FINAL_CHAIN_CHECKS = bank eco-bank eco3-bank top eco-top eco3-top
final_db.bank = $(BANK)/final
final_db.eco-bank = $(ECO_BANK)/final
final_db.eco3-bank = $(ECO3_BANK)/final
final_db.top = $(TOP)/final
final_db.eco-top = $(ECO_TOP)/final
final_db.eco3-top = $(ECO_TOP)/final
final_bank.top = $(BANK)/final
final_bank.eco-top = $(ECO_BANK)/final
final_bank.eco3-top = $(ECO3_BANK)/final
final_revision = $(if $(findstring eco3,$(1)),eco3,$(if $(findstring eco,$(1)),eco,base))
final_lef.top = $(BANK_VIEWS_DIR)/agg_bank.lef
final_lef.eco-top = $(ECO_BANK_VIEWS)/agg_bank.lef
final_lef.eco3-top = $(ECO3_BANK_VIEWS)/agg_bank.lef
final_bank_flags = $(if $(final_bank.$(1)),--lef $(final_lef.$(1)) --bank-def $(final_bank.$(1)).def)

.PHONY: check-chains-final scan-shift-final $(addprefix check-chains-final-,$(FINAL_CHAIN_CHECKS)) \
  $(addprefix scan-shift-final-,$(FINAL_CHAIN_CHECKS))

check-chains-final: $(addprefix check-chains-final-,$(FINAL_CHAIN_CHECKS))
scan-shift-final: $(addprefix scan-shift-final-,$(FINAL_CHAIN_CHECKS))

$(addprefix check-chains-final-,$(FINAL_CHAIN_CHECKS)): check-chains-final-%:
	$(PYTHON) scripts/check_chains.py $(final_db.$*).def $(call final_bank_flags,$*) \
	  --notes $(NOTES) --revision $(call final_revision,$*)

# The same checks must fail on copies of the base's final layout with one
# chain broken (tests/cases/make_bad_inputs.py): the top's chain 20 cut in
# its DEF and netlist, the bank's chain 1 cut in its DEF and netlist (chains
# 1 to 15, odd, of the top), and notes that give chain 31 one flop less.
SCAN_BAD = $(CHECKS)/scan_bad
.PHONY: check-scan-bad
check-scan-bad:
	@mkdir -p $(SCAN_BAD)
	$(PYTHON) tests/cases/make_bad_inputs.py --final-top $(TOP)/final --final-bank $(BANK)/final --out $(SCAN_BAD)
	@! $(PYTHON) scripts/check_chains.py $(SCAN_BAD)/top_chain_cut.def --lef $(TOP)/agg_bank.lef \
	  --bank-def $(BANK)/final.def --notes $(NOTES) > $(SCAN_BAD)/top_chain_cut.log 2>&1
	@grep -v "^chain [0-9]" $(SCAN_BAD)/top_chain_cut.log
	@grep -q "^count .*31 of 32 scan inputs.*FAIL" $(SCAN_BAD)/top_chain_cut.log
	@grep -q "chain from scan_in\[20\]: 0 scan links" $(SCAN_BAD)/top_chain_cut.log
	@! $(PYTHON) scripts/check_chains.py $(TOP)/final.def --bank-def $(SCAN_BAD)/bank_chain_cut.def \
	  --notes $(NOTES) > $(SCAN_BAD)/bank_chain_cut.log 2>&1
	@grep -v "^chain [0-9]" $(SCAN_BAD)/bank_chain_cut.log
	@grep -q "^inside .*8 chains through a hardened block.*FAIL" $(SCAN_BAD)/bank_chain_cut.log
	@grep -q "^notes .*24 of 32 chains.*FAIL" $(SCAN_BAD)/bank_chain_cut.log
	@! $(PYTHON) scripts/check_chains.py $(TOP)/final.def --bank-def $(BANK)/final.def \
	  --notes $(SCAN_BAD)/notes_chain31_short.rst > $(SCAN_BAD)/notes_short.log 2>&1
	@grep -v "^chain [0-9]" $(SCAN_BAD)/notes_short.log
	@grep -q "^notes .*31 of 32 chains.*FAIL" $(SCAN_BAD)/notes_short.log
	@grep -q "chain 31: 212 flops on clk_noc, the notes give 211 on clk_noc" $(SCAN_BAD)/notes_short.log
	@! SIM_NETLIST_RUN='$(SCAN_SHIFT_RUN)' $(PYTHON) scripts/scan_shift.py $(SCAN_BAD)/top_shift_cut.v \
	  --def $(TOP)/final.def --bank-netlist $(BANK)/final.v --out $(SCAN_BAD)/top_shift > $(SCAN_BAD)/top_shift.log 2>&1
	@grep "^chain 2[01]:\|^SCAN SHIFT\|^scan shift" $(SCAN_BAD)/top_shift.log
	@grep -q "^chain 20: .* [1-9][0-9]* wrong" $(SCAN_BAD)/top_shift.log
	@grep -q "SCAN SHIFT FAIL: 1 of 32 chains" $(SCAN_BAD)/top_shift.log
	@! SIM_NETLIST_RUN='$(SCAN_SHIFT_RUN)' $(PYTHON) scripts/scan_shift.py $(TOP)/final.v \
	  --bank-netlist $(SCAN_BAD)/bank_shift_cut.v --bank-def $(BANK)/final.def --out $(SCAN_BAD)/bank_shift \
	  > $(SCAN_BAD)/bank_shift.log 2>&1
	@grep "^chain [0-3]:\|^SCAN SHIFT\|^scan shift" $(SCAN_BAD)/bank_shift.log
	@grep -q "^chain 15: .* [1-9][0-9]* wrong" $(SCAN_BAD)/bank_shift.log
	@grep -q "SCAN SHIFT FAIL: 8 of 32 chains" $(SCAN_BAD)/bank_shift.log
	@echo "check-scan-bad: every bad input failed as it should"

$(addprefix scan-shift-final-,$(FINAL_CHAIN_CHECKS)): scan-shift-final-%:
	SIM_NETLIST_RUN='$(SCAN_SHIFT_RUN)' $(PYTHON) scripts/scan_shift.py $(final_db.$*).v \
	  $(if $(final_bank.$*),--lef $(final_lef.$*) --bank-netlist $(final_bank.$*).v) --out $(CHECKS)/scan_shift_final/$*

# four-state reset of the RTL
# The RTL's clock gates are the kit's cell, so its model is read too.
RESET_X_RTL ?= rtl/quelea_pkg.sv $(filter-out rtl/quelea_pkg.sv,$(TOP_RTL))
RESET_X_FILES = $(RESET_X_RTL) rtl/macros/fakeregfile_128x64.sv $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/reset_x_tb.sv

reset-x:
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(RESET_X_FILES) > $(CHECKS)/reset_x/files.f
	@$(RESET_X_RUN) $(CHECKS)/reset_x/files.f > $(CHECKS)/reset_x/reset_x.log 2>&1; status=$$?; \
	  grep -i "RESET X\|error" $(CHECKS)/reset_x/reset_x.log | head -20; \
	  test $$status -eq 0 && grep -q "RESET X PASS" $(CHECKS)/reset_x/reset_x.log

# flat timing of the top with every bank's netlist and parasitics
STA ?= sta
FLAT_JOBS ?= 2

flat-timing:
	$(PIN) $(PYTHON) scripts/flat_timing.py --bank-netlist $(BANK)/final.v --bank-spef $(BANK)/final.spef \
	  --top-netlist $(TOP)/final.v --top-spef $(TOP)/final.spef --out $(CHECKS)/flat \
	  --sta $(STA) --jobs $(FLAT_JOBS) --threads $(THREADS)

# the ECO revision: the ECO top with the ECO banks
flat-timing-eco:
	$(PIN) $(PYTHON) scripts/flat_timing.py --bank-netlist $(ECO_BANK)/final.v --bank-spef $(ECO_BANK)/final.spef \
	  --top-netlist $(ECO_TOP)/final.v --top-spef $(ECO_TOP)/final.spef --out $(CHECKS)/flat_eco \
	  --sta $(STA) --jobs $(FLAT_JOBS) --threads $(THREADS)

# the ECO 3 revision: the ECO top with the ECO 3 banks, on the ECO 3 top's
# own sign-off extraction of that layout
flat-timing-eco3:
	$(PIN) $(PYTHON) scripts/flat_timing.py --bank-netlist $(ECO3_BANK)/final.v --bank-spef $(ECO3_BANK)/final.spef \
	  --top-netlist $(ECO_TOP)/final.v --top-spef $(ECO_TOP)/final.spef --top-signoff $(ECO3)/signoff/quelea_agg \
	  --out $(CHECKS)/flat_eco3 \
	  --sta $(STA) --jobs $(FLAT_JOBS) --threads $(THREADS)

# clock trees and utilization of the routed levels against their plan
# One session for each corner and mode that the plan lists. A session that
# stops leaves its figures missing, and the comparison fails on them.
CLOCK_PLAN = flow/clock_plan.toml
CLOCK_METRICS = $(CHECKS)/clock_metrics

define clock_metrics
	@mkdir -p $(CLOCK_METRICS)
	@rm -f $(CLOCK_METRICS)/$(1)_*.txt
	@$(PYTHON) scripts/check_clock_plan.py --plan $(CLOCK_PLAN) --level $(1) --runs | while read corner mode; do \
	  run=$(CLOCK_METRICS)/$(1)_$${corner}_$$mode; \
	  DESIGN=$(1) RESULTS=$(2) CORNER=$$corner MODE=$$mode OUT=$$run.txt \
	    $(PNR_RUN) scripts/clock_metrics.tcl > $$run.log 2>&1 || { echo "$$run.log:"; tail -3 $$run.log; }; \
	done
	$(PYTHON) scripts/check_clock_plan.py --plan $(CLOCK_PLAN) --level $(1) $(CLOCK_METRICS)/$(1)_*.txt
endef

clock-metrics-bank:
	$(call clock_metrics,agg_bank,$(BANK))

clock-metrics-top:
	$(call clock_metrics,quelea_agg,$(TOP))
