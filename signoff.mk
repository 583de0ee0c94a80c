# The whole sign-off: both levels and both ECOs to GDS, the command on each, then the own checks

OWN_CHECKS = check-floorplan-bank check-floorplan-top check-vt \
  $(addprefix check-chains-final-,$(FINAL_CHAIN_CHECKS)) $(addprefix scan-shift-final-,$(FINAL_CHAIN_CHECKS)) \
  check-scan-bad reset-x flat-timing flat-timing-eco flat-timing-eco3 clock-metrics-bank clock-metrics-top \
  check-spares-routed check-spares-eco3

.PHONY: signoff signoff-layouts

# SIGNOFF_FLAGS go to every whole run (--release for a release run), and a
# run named in RECORD (agg_bank, agg_bank-eco, agg_bank-eco3, quelea_agg,
# quelea_agg-eco, quelea_agg-eco3)
# writes its figures to runs/signoff.csv. SIGNOFF_JOBS is each run's job count.
SIGNOFF_FLAGS ?=
RECORD ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff_flags = $(SIGNOFF_FLAGS) $(if $(filter $(1),$(RECORD)),--record)

SIGNOFF_BASE_STEPS = signoff-bank signoff-top
SIGNOFF_ECO_STEPS = eco-bank-proof signoff-eco-bank signoff-eco-top
SIGNOFF_ECO3_STEPS = eco3-bank-proof signoff-eco3-bank signoff-eco3-top

# every layout and view that the runs read, built first by one make, so that
# the runs never build
signoff-layouts: $(BANK)/final.def $(BANK)/final.gds $(BANK)/1_synth.v views-bank \
  $(TOP)/final.def $(TOP)/final.gds $(TOP)/1_synth.v \
  $(ECO_BANK)/final.def $(ECO_BANK)/final.gds $(ECO_BANK)/1_synth.v eco-bank-views \
  $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/1_synth.v \
  $(ECO3_BANK)/final.def $(ECO3_BANK)/final.gds $(ECO3_BANK)/masks.txt $(ECO3_BANK)/1_synth.v eco3-bank-views \
  $(ECO3_TOP)/final.gds

# The bank runs before the top, since the top's levels check reads the
# bank's run, and each ECO bank before its top. With ECO_CPUS and ECO3_CPUS
# set, the ECO revision's runs and ECO 3's go side by side with the base's,
# on those CPUs. With PHASED=1 the three banks run side by side first (5 CPUs
# and jobs each), then the base and ECO tops side by side (7 each), then the
# ECO 3 top alone (14): two top runs side by side took up to 45 of the
# machine's 47 GB, so three tops at once would run out of memory. Every step
# runs even after a failure.
PHASE_BANK_CPUS ?= 0-4 5-9 10-14
PHASE_TOP_CPUS ?= 0-6 7-13
PHASE_LAST_CPUS ?= 0-13
signoff:
	@mkdir -p build/signoff; rm -f build/signoff/failed; \
	steps() { \
	  extra=$$1; shift; \
	  for step in "$$@"; do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step $$extra || echo $$step >> build/signoff/failed; \
	  done; \
	}; \
	echo "=== signoff-layouts"; \
	$(MAKE) --no-print-directory signoff-layouts || echo signoff-layouts >> build/signoff/failed; \
	if [ -n "$(PHASED)" ]; then \
	  set -- $(PHASE_BANK_CPUS); \
	  steps "CPUS=$$1 SIGNOFF_JOBS=5" signoff-bank > build/signoff/phase1_base.log 2>&1 & \
	  steps "CPUS=$$2 SIGNOFF_JOBS=5" eco-bank-proof signoff-eco-bank > build/signoff/phase1_eco.log 2>&1 & \
	  steps "CPUS=$$3 SIGNOFF_JOBS=5" eco3-bank-proof signoff-eco3-bank > build/signoff/phase1_eco3.log 2>&1; \
	  wait; \
	  set -- $(PHASE_TOP_CPUS); \
	  steps "CPUS=$$1 SIGNOFF_JOBS=7" signoff-top > build/signoff/phase2_base.log 2>&1 & \
	  steps "CPUS=$$2 SIGNOFF_JOBS=7" signoff-eco-top > build/signoff/phase2_eco.log 2>&1; \
	  wait; \
	  steps "CPUS=$(PHASE_LAST_CPUS) SIGNOFF_JOBS=14" signoff-eco3-top > build/signoff/phase3_eco3.log 2>&1; \
	  cat build/signoff/phase1_base.log build/signoff/phase1_eco.log build/signoff/phase1_eco3.log \
	    build/signoff/phase2_base.log build/signoff/phase2_eco.log build/signoff/phase3_eco3.log; \
	elif [ -n "$(ECO_CPUS)" ] && [ -n "$(ECO3_CPUS)" ]; then \
	  steps "" $(SIGNOFF_BASE_STEPS) > build/signoff/base_steps.log 2>&1 & \
	  steps "CPUS=$(ECO_CPUS)" $(SIGNOFF_ECO_STEPS) > build/signoff/eco_steps.log 2>&1 & \
	  steps "CPUS=$(ECO3_CPUS)" $(SIGNOFF_ECO3_STEPS) > build/signoff/eco3_steps.log 2>&1; \
	  wait; \
	  cat build/signoff/base_steps.log build/signoff/eco_steps.log build/signoff/eco3_steps.log; \
	elif [ -n "$(ECO_CPUS)" ]; then \
	  steps "" $(SIGNOFF_BASE_STEPS) > build/signoff/base_steps.log 2>&1 & \
	  steps "CPUS=$(ECO_CPUS)" $(SIGNOFF_ECO_STEPS) $(SIGNOFF_ECO3_STEPS) > build/signoff/eco_steps.log 2>&1; \
	  wait; \
	  cat build/signoff/base_steps.log build/signoff/eco_steps.log; \
	else \
	  steps "" $(SIGNOFF_BASE_STEPS) $(SIGNOFF_ECO_STEPS) $(SIGNOFF_ECO3_STEPS); \
	fi; \
	steps "" $(OWN_CHECKS); \
	test ! -s build/signoff/failed || { echo "signoff: failed:" $$(cat build/signoff/failed); exit 1; }

# supply points
# Both levels' sign-off feeds its grid at the points that the supply contract
# gives, written from the routed layouts and the top's grid settings.
.PHONY: supply-points

supply-points: $(BANK)/final.def $(TOP)/final.def
	$(PYTHON) scripts/supply_points.py bank $(BANK)/final.def --out signoff/agg_bank.supply.toml
	$(PYTHON) scripts/supply_points.py top $(TOP)/final.def --out signoff/quelea_agg.supply.toml
