# Bench runs of the allocator's order on both revisions, beside sign-off's bench

# defaults for make -f bench.mk; the Makefile sets its own
THREADS ?= 8
CPU_FIRST ?= 0
PIN ?= taskset -c $(CPU_FIRST)-$(shell expr $(CPU_FIRST) + $(THREADS) - 1)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
ECO ?= build/eco

include tools/bench.mk

BENCH_OUT ?= build/bench
BENCH_SEEDS ?= 1 2 3

.PHONY: bench-waits bench-mutant-order bench-skewed-sweep bench-bank-load

# sources
# The RTL's clock gate is the kit's cell, so its model is read too. It goes
# last, because its `timescale would otherwise carry into the benches and
# round their 1 ps steps to 10 ps.
BENCH_CELL_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BASE_RTL = rtl/quelea_pkg.sv $(filter-out rtl/quelea_pkg.sv,$(sort $(wildcard rtl/*.sv))) rtl/macros/fakeregfile_128x64.sv
BENCH_ECO_RTL = $(patsubst rtl/%,$(ECO)/rtl/%,$(BENCH_BASE_RTL))
WAIT_BENCH = tb/quelea_tb_pkg.sv tb/quelea_wait_monitor.sv tb/quelea_wait_tb.sv

# longest waits per set, cases 1, 1h and 2 on each revision and seed
# A run passes only with exit status 0 and its own BENCH PASS line.
WAITS = $(BENCH_OUT)/waits

bench-waits: $(ECO)/rtl/patched
	@mkdir -p $(WAITS)
	@printf '%s\n' $(BENCH_BASE_RTL) $(WAIT_BENCH) $(BENCH_CELL_MODEL) > $(WAITS)/base.f
	@printf '%s\n' $(BENCH_ECO_RTL) $(WAIT_BENCH) $(BENCH_CELL_MODEL) > $(WAITS)/eco.f
	@status=0; \
	for revision in base eco; do \
	  for seed in $(BENCH_SEEDS); do \
	    log=$(WAITS)/$${revision}_$$seed.log; \
	    $(call bench_run,$(WAITS)/$$revision.f,quelea_wait_tb,$$seed) +revision=$$revision +seed=$$seed > $$log 2>&1 \
	      && grep -q "^BENCH PASS" $$log || { echo "$$log: run failed"; status=1; }; \
	    grep "^waits\|^BENCH" $$log; \
	  done; \
	done; \
	exit $$status

# load at the bank ports in the workload run
# The monitor binds into quelea_tb and prints its bank_load lines when the
# run ends. The target fails without them, without the run's BENCH PASS, and
# when the monitor's model of the ways disagrees with the partials or the
# flushed entries.
BANK_LOAD = $(BENCH_OUT)/bank_load

bench-bank-load:
	@mkdir -p $(BANK_LOAD)
	@printf '%s\n' $(BENCH_BASE_RTL) tb/quelea_tb_pkg.sv tb/quelea_tb.sv tests/bank_load_monitor.sv $(BENCH_CELL_MODEL) \
	  > $(BANK_LOAD)/files.f
	@$(call bench_run,$(BANK_LOAD)/files.f,quelea_tb,1) +test=workload +seed=1 > $(BANK_LOAD)/run.log 2>&1 \
	  && grep -q "^BENCH PASS" $(BANK_LOAD)/run.log \
	  || { echo "workload run failed, see $(BANK_LOAD)/run.log"; exit 1; }
	@grep "^bank_load" $(BANK_LOAD)/run.log > $(BANK_LOAD)/load.txt \
	  || { echo "the monitor printed nothing, see $(BANK_LOAD)/run.log"; exit 1; }
	@cat $(BANK_LOAD)/load.txt
	@! grep -q "^bank_load model" $(BANK_LOAD)/load.txt

# fixed-order mutant of the ECO allocator
# lane_beats ignores descending, so both orders are ascending. The ECO bench's
# skewed run must pass on the patched RTL and end with its own BENCH FAIL line
# on the mutant, and so must the wait bench's order check. A mutant that fails
# to build or to run counts as a survivor.
MUTANT_PATCH ?= tests/cases/alloc_fixed_order.patch
MUTANT = $(BENCH_OUT)/mutant
MUTANT_RTL = $(patsubst rtl/%,$(MUTANT)/rtl/%,$(BENCH_BASE_RTL))
SKEWED_BENCH = $(ECO)/tb/quelea_tb_pkg.sv $(ECO)/tb/quelea_tb.sv
SKEWED_ARGS = +test=skewed +seed=13 +revision=eco

bench-mutant-order: $(ECO)/rtl/patched
	rm -rf $(MUTANT)
	mkdir -p $(MUTANT)
	cp -r $(ECO)/rtl $(MUTANT)/rtl
	patch -s -p1 -d $(MUTANT) < $(MUTANT_PATCH)
	@printf '%s\n' $(BENCH_ECO_RTL) $(SKEWED_BENCH) $(BENCH_CELL_MODEL) > $(MUTANT)/control.f
	@printf '%s\n' $(MUTANT_RTL) $(SKEWED_BENCH) $(BENCH_CELL_MODEL) > $(MUTANT)/skewed.f
	@printf '%s\n' $(MUTANT_RTL) $(WAIT_BENCH) $(BENCH_CELL_MODEL) > $(MUTANT)/waits.f
	@$(call bench_run,$(MUTANT)/control.f,quelea_tb,13) $(SKEWED_ARGS) > $(MUTANT)/control.log 2>&1 \
	  && grep -q "^BENCH PASS" $(MUTANT)/control.log \
	  || { echo "patched RTL fails the skewed run, see $(MUTANT)/control.log"; exit 1; }
	@echo "patched RTL: skewed run passes"
	@$(call bench_run,$(MUTANT)/skewed.f,quelea_tb,13) $(SKEWED_ARGS) > $(MUTANT)/skewed.log 2>&1; \
	  grep "^BENCH FAIL" $(MUTANT)/skewed.log || { echo "mutant survives the skewed run, see $(MUTANT)/skewed.log"; exit 1; }
	@$(call bench_run,$(MUTANT)/waits.f,quelea_wait_tb,1) +revision=eco +seed=1 +cases=1 > $(MUTANT)/waits.log 2>&1; \
	  grep "^BENCH FAIL" $(MUTANT)/waits.log || { echo "mutant survives the wait bench, see $(MUTANT)/waits.log"; exit 1; }
	@echo "mutant $(MUTANT_PATCH) killed"

# skewed-key sweep
# Every seed runs +test=skewed and +test=merge,skewed on both revisions. Each
# run takes one thread and THREADS of them run at once on the same CPUs. A run
# passes only with exit status 0 and its own BENCH PASS line, and the target
# fails when any run does not.
SKEWED_SEEDS ?= $(shell seq 1 100)
SKEWED_OUT ?= $(BENCH_OUT)/skewed
SKEWED_LOGS = $(foreach revision,base eco,$(foreach test,skewed merge-skewed,$(foreach seed,$(SKEWED_SEEDS),$(SKEWED_OUT)/$(revision)_$(test)_$(seed).log)))
comma := ,

# revision, test and seed of a run, from its log's name
skewed_field = $(word $(1),$(subst _, ,$*))

$(SKEWED_LOGS): $(SKEWED_OUT)/%.log:
	@-$(call bench_run,$(SKEWED_OUT)/$(call skewed_field,1).f,quelea_tb,$(call skewed_field,3)) \
	  +test=$(subst -,$(comma),$(call skewed_field,2)) +seed=$(call skewed_field,3) +revision=$(call skewed_field,1) \
	  > $@ 2>&1; echo "exit status $$?" >> $@

bench-skewed-sweep: $(ECO)/rtl/patched
	rm -rf $(SKEWED_OUT)
	mkdir -p $(SKEWED_OUT)
	@printf '%s\n' $(BENCH_BASE_RTL) tb/quelea_tb_pkg.sv tb/quelea_tb.sv $(BENCH_CELL_MODEL) > $(SKEWED_OUT)/base.f
	@printf '%s\n' $(BENCH_ECO_RTL) $(SKEWED_BENCH) $(BENCH_CELL_MODEL) > $(SKEWED_OUT)/eco.f
	-@$(MAKE) --no-print-directory -j $(THREADS) $(SKEWED_LOGS) THREADS=1 PIN='$(PIN)'
	@for log in $(SKEWED_LOGS); do \
	  if grep -q "^exit status 0$$" $$log && grep -q "^BENCH PASS" $$log; then result=pass; else result=FAIL; fi; \
	  echo "$$(basename $$log .log) $$result"; \
	done > $(SKEWED_OUT)/results.txt
	@grep " FAIL$$" $(SKEWED_OUT)/results.txt || true
	@echo "skewed sweep: $$(grep -c " pass$$" $(SKEWED_OUT)/results.txt) of $(words $(SKEWED_LOGS)) runs pass"
	@! grep -q " FAIL$$" $(SKEWED_OUT)/results.txt

# wide sums, wide counts and the overflow flag
# The run preloads table entries through the bench's own model of the
# register file, so it takes tb/fakeregfile_128x64_model.sv in place of the
# RTL model. Sign-off's bench keeps the RTL model and does not run it. ECO 3
# is the ECO revision with the saturating count, patched in $(ECO3).
ECO3 ?= build/eco3
WIDE_SEEDS ?= 1 2 3
WIDE_OUT ?= $(BENCH_OUT)/wide_sums
BENCH_ECO3_RTL = $(patsubst rtl/%,$(ECO3)/rtl/%,$(BENCH_BASE_RTL))
WIDE_BASE_FILES = $(filter-out rtl/macros/fakeregfile_128x64.sv,$(BENCH_BASE_RTL)) tb/fakeregfile_128x64_model.sv \
  tb/quelea_tb_pkg.sv tb/quelea_tb.sv $(BENCH_CELL_MODEL)
WIDE_ECO_FILES = $(filter-out $(ECO)/rtl/macros/fakeregfile_128x64.sv,$(BENCH_ECO_RTL)) $(ECO)/tb/fakeregfile_128x64_model.sv \
  $(SKEWED_BENCH) $(BENCH_CELL_MODEL)
WIDE_ECO3_FILES = $(filter-out $(ECO3)/rtl/macros/fakeregfile_128x64.sv,$(BENCH_ECO3_RTL)) $(ECO3)/tb/fakeregfile_128x64_model.sv \
  $(ECO3)/tb/quelea_tb_pkg.sv $(ECO3)/tb/quelea_tb.sv $(BENCH_CELL_MODEL)

.PHONY: bench-wide-sums bench-mutant-sums bench-mutant-count

# $(call wide_run,FILE_LIST,REVISION,SEED,LOG) passes only with exit status 0
# and the run's own BENCH PASS line
wide_run = $(call bench_run,$(1),quelea_tb,$(3)) +test=wide_sums +seed=$(3) +revision=$(2) > $(4) 2>&1 \
  && grep -q "^BENCH PASS" $(4)

bench-wide-sums: $(ECO)/rtl/patched $(ECO3)/rtl/patched
	@mkdir -p $(WIDE_OUT)
	@printf '%s\n' $(WIDE_BASE_FILES) > $(WIDE_OUT)/base.f
	@printf '%s\n' $(WIDE_ECO_FILES) > $(WIDE_OUT)/eco.f
	@printf '%s\n' $(WIDE_ECO3_FILES) > $(WIDE_OUT)/eco3.f
	@status=0; \
	for revision in base eco eco3; do \
	  for seed in $(WIDE_SEEDS); do \
	    log=$(WIDE_OUT)/$${revision}_$$seed.log; \
	    if $(call wide_run,$(WIDE_OUT)/$$revision.f,$$revision,$$seed,$$log); then echo "$$revision seed $$seed: pass"; \
	    else echo "$$log: run failed"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Two mutants that sign-off's bench leaves alive must each fail the run:
# bit 58 of every array's read data held at 0 on the base revision, and the
# overflow flag's clear at a trailer removed on the ECO revision. A mutant
# that fails to build or to run counts as a survivor.
WIDE_MUTANT = $(WIDE_OUT)/mutants

bench-mutant-sums: $(ECO)/rtl/patched
	rm -rf $(WIDE_MUTANT)
	mkdir -p $(WIDE_MUTANT)/bit58/tb $(WIDE_MUTANT)/clear
	cp tb/fakeregfile_128x64_model.sv $(WIDE_MUTANT)/bit58/tb/
	patch -s -p1 -d $(WIDE_MUTANT)/bit58 < tests/cases/sum_bit58_read.patch
	cp -r $(ECO)/rtl $(WIDE_MUTANT)/clear/rtl
	patch -s -p1 -d $(WIDE_MUTANT)/clear < tests/cases/overflow_clear_stuck.patch
	@printf '%s\n' $(subst tb/fakeregfile_128x64_model.sv,$(WIDE_MUTANT)/bit58/tb/fakeregfile_128x64_model.sv,$(WIDE_BASE_FILES)) > $(WIDE_MUTANT)/bit58.f
	@printf '%s\n' $(subst $(ECO)/rtl/,$(WIDE_MUTANT)/clear/rtl/,$(WIDE_ECO_FILES)) > $(WIDE_MUTANT)/clear.f
	@$(call bench_run,$(WIDE_MUTANT)/bit58.f,quelea_tb,1) +test=wide_sums +seed=1 +revision=base > $(WIDE_MUTANT)/bit58.log 2>&1; \
	  grep "^BENCH FAIL" $(WIDE_MUTANT)/bit58.log || { echo "bit 58 mutant survives, see $(WIDE_MUTANT)/bit58.log"; exit 1; }
	@$(call bench_run,$(WIDE_MUTANT)/clear.f,quelea_tb,1) +test=wide_sums +seed=1 +revision=eco > $(WIDE_MUTANT)/clear.log 2>&1; \
	  grep "^BENCH FAIL" $(WIDE_MUTANT)/clear.log || { echo "flag clear mutant survives, see $(WIDE_MUTANT)/clear.log"; exit 1; }
	@echo "both mutants killed"

# count mutants of ECO 3
# Each patch applies to a copy of the ECO 3 RTL: the forwarded count wraps
# while the written one saturates, the flag ignores the count, the count
# stops at 2^32 - 2, and the flag no longer clears at a trailer (survivor 28
# of the ECO 3 top's sign-off run). The unpatched RTL must pass the same
# run first. A mutant is killed only when its run ends with exit status 1
# and a BENCH FAIL line of the bench's own, so a patch that does not apply, a build that fails or
# a simulator that dies counts as a survivor.
COUNT_MUTANTS ?= count_written_only count_flag_sum_only count_bound_low count_flag_clear_stuck
COUNT_MUTANT_SEED ?= 1
COUNT_MUTANT_OUT = $(WIDE_OUT)/count_mutants

bench-mutant-count: $(ECO3)/rtl/patched
	rm -rf $(COUNT_MUTANT_OUT)
	mkdir -p $(COUNT_MUTANT_OUT)
	@printf '%s\n' $(WIDE_ECO3_FILES) > $(COUNT_MUTANT_OUT)/control.f
	@$(call wide_run,$(COUNT_MUTANT_OUT)/control.f,eco3,$(COUNT_MUTANT_SEED),$(COUNT_MUTANT_OUT)/control.log) \
	  || { echo "ECO 3 RTL fails the run, see $(COUNT_MUTANT_OUT)/control.log"; exit 1; }
	@echo "ECO 3 RTL: run passes"
	@status=0; \
	for mutant in $(COUNT_MUTANTS); do \
	  dir=$(COUNT_MUTANT_OUT)/$$mutant; \
	  mkdir -p $$dir; \
	  cp -r $(ECO3)/rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/$$mutant.patch; then echo "$$mutant: patch missing or not applied"; status=1; continue; fi; \
	  printf '%s\n' $(subst $(ECO3)/rtl/,$$dir/rtl/,$(WIDE_ECO3_FILES)) > $$dir/files.f; \
	  $(call bench_run,$$dir/files.f,quelea_tb,$(COUNT_MUTANT_SEED)) +test=wide_sums +seed=$(COUNT_MUTANT_SEED) +revision=eco3 \
	    > $$dir/run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^BENCH FAIL" $$dir/run.log && ! grep -q "^BENCH PASS" $$dir/run.log; then \
	    echo "$$mutant killed: $$(grep -m 1 "^BENCH FAIL" $$dir/run.log)"; \
	  else \
	    echo "$$mutant survives (exit status $$code), see $$dir/run.log"; status=1; \
	  fi; \
	done; \
	exit $$status
