# Equivalence of netlists with their RTL, included by the Makefile at the root

EQUIV_LIBS = $(filter-out %_FAKE.lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv-bank

equiv-bank: $(BANK)/5_place.v
	$(PIN) python3 tools/equiv.py --top agg_bank --netlist $< --stages $(BANK)/1_synth.stages \
	  --out $(BANK)/equiv --clock clk_core --threads $(THREADS) --blackbox fakeregfile_128x64 \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(BANK_RTL) > $(BANK)/equiv.log 2>&1 \
	  || { tail -20 $(BANK)/equiv.log; exit 1; }
	@tail -1 $(BANK)/equiv.log

# Equivalence of the top's netlist with the present and the frozen RTL
# The base top differs from the RTL frozen at b27e86c only in the allocator's
# priority register, which loads 0 in every cycle. The netlist is proved equal
# to the present RTL register by register. Its copy for the frozen RTL holds
# that register's output at 0, once the script has seen its D tied low, so
# from the first clock edge on the netlist acts as the frozen RTL.
RTL_FREEZE = b27e86c
FROZEN_RTL = $(TOP)/frozen
TOP_EQUIV = $(PIN) python3 tools/equiv.py --top quelea_agg --clock clk_core --clock clk_noc --threads $(THREADS) \
  --blackbox agg_bank --blackbox fakeregfile_128x64 $(addprefix --lib ,$(EQUIV_LIBS))

.PHONY: equiv-alloc-base

equiv-alloc-base: $(TOP)/1_synth.v
	rm -rf $(FROZEN_RTL)
	mkdir -p $(FROZEN_RTL)
	git archive $(RTL_FREEZE) rtl | tar -x -C $(FROZEN_RTL)
	$(TOP_EQUIV) --netlist $< --stages $(TOP)/1_synth.stages --out $(TOP)/equiv_present $(TOP_RTL) \
	  > $(TOP)/equiv_present.log 2>&1 || { tail -20 $(TOP)/equiv_present.log; exit 1; }
	@echo "present RTL: $$(tail -1 $(TOP)/equiv_present.log)"
	$(TOP_EQUIV) --hold u_allocator.descending --netlist $< --stages $(TOP)/1_synth.stages --out $(TOP)/equiv_frozen $(FROZEN_RTL)/rtl/*.sv \
	  > $(TOP)/equiv_frozen.log 2>&1 || { tail -20 $(TOP)/equiv_frozen.log; exit 1; }
	@echo "frozen RTL ($(RTL_FREEZE)): $$(tail -1 $(TOP)/equiv_frozen.log)"

# Equivalence of the base top with its order select opened
# The base never loads 1 into u_allocator.descending, so its descending order
# is proved only with the register cut on both sides and its output driven
# from a free input. The reference is the ECO revision's RTL, which differs
# from the base in that register's input alone. Both the synthesized and the
# placed netlist are proved.
ALLOC_OPEN ?= $(CHECKS)/alloc_open

.PHONY: equiv-alloc-open

equiv-alloc-open: $(TOP)/1_synth.v $(TOP)/5_place.v eco-rtl
	mkdir -p $(ALLOC_OPEN)
	$(TOP_EQUIV) --open u_allocator.descending --netlist $(TOP)/1_synth.v --stages $(TOP)/1_synth.stages \
	  --out $(ALLOC_OPEN)/synth $(ECO_TOP_RTL) > $(ALLOC_OPEN)/synth.log 2>&1 || { tail -20 $(ALLOC_OPEN)/synth.log; exit 1; }
	@echo "synthesized top, select opened: $$(tail -1 $(ALLOC_OPEN)/synth.log)"
	$(TOP_EQUIV) --open u_allocator.descending --netlist $(TOP)/5_place.v --stages $(TOP)/1_synth.stages \
	  --out $(ALLOC_OPEN)/place $(ECO_TOP_RTL) > $(ALLOC_OPEN)/place.log 2>&1 || { tail -20 $(ALLOC_OPEN)/place.log; exit 1; }
	@echo "placed top, select opened: $$(tail -1 $(ALLOC_OPEN)/place.log)"
