# Landing checks, run by .ci/run as `make ci`

CI_STEPS = ci-model ci-function ci-skewed-bench ci-place-bank ci-sdc-match ci-equiv-bank reset-x \
  ci-early-bank ci-early-top ci-floorplan-bank check-chains-bank check-spares-bank check-spares-bad check-vt scan-shift-bank

.PHONY: ci $(CI_STEPS) ci-function-top ci-function-bank

# Each step runs even when an earlier one failed, and the closing line counts them.
ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	test -z "$$failed" || echo "failed:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-model:
	python3 -m pytest -q model

# The top's and the bank's benches run side by side, each on half the threads.
CI_HALF = $(shell expr \( $(THREADS) + 1 \) / 2)

ci-function:
	@$(MAKE) --no-print-directory -j 2 ci-function-top ci-function-bank THREADS=$(CI_HALF)

ci-function-top:
	signoff run signoff/quelea_agg.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_quelea_agg

# short skewed-key sweep
# Each of these seeds failed one of the two tests while a third set could
# spill, so they are kept as regressions. Seed 19 also failed in Verilator.
ci-skewed-bench:
	$(MAKE) --no-print-directory bench-skewed-sweep SKEWED_SEEDS="13 19 34 61" SKEWED_OUT=build/bench/ci_skewed

ci-function-bank:
	signoff run signoff/agg_bank.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_agg_bank

ci-place-bank: $(BANK)/5_place.odb

# A constraint that matches nothing is only a warning in the flow's reads, so
# the logs of every stage up to placement are searched for it.
ci-sdc-match: $(BANK)/5_place.odb
	@! grep -H "not found\|matches nothing\|SDC-002" $(BANK)/[1-5]_*.log

ci-equiv-bank: equiv-bank

ci-early-bank: $(BANK)/5_place.odb
	signoff run signoff/agg_bank.toml --early $(BANK)/5_place.def --out build/signoff/ci_agg_bank_early

ci-early-top: $(TOP)/1_synth.v
	signoff run signoff/quelea_agg.toml --early $(TOP)/1_synth.v --out build/signoff/ci_quelea_agg_early

ci-floorplan-bank: check-floorplan-bank
