# Equivalence of the placed bank with its RTL, included by the Makefile at the root

EQUIV_LIBS = $(filter-out %_FAKE.lib,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv-bank

equiv-bank: $(BANK)/5_place.v
	$(PIN) python3 tools/equiv.py --top agg_bank --netlist $< --stages $(BANK)/1_synth.stages \
	  --out $(BANK)/equiv --clock clk_core --threads $(THREADS) --blackbox fakeregfile_128x64 \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(BANK_RTL) > $(BANK)/equiv.log 2>&1 \
	  || { tail -20 $(BANK)/equiv.log; exit 1; }
	@tail -1 $(BANK)/equiv.log
