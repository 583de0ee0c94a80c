# The whole sign-off: both levels and both ECOs to GDS, the command on each, then the own checks

OWN_CHECKS = check-floorplan-bank check-floorplan-top check-chains-bank check-chains-top check-vt \
  scan-shift-bank reset-x flat-timing clock-metrics-bank clock-metrics-top

.PHONY: signoff

# The bank runs first, since the top's levels check reads the bank's run.
# One whole run at a time, and every step runs even after a failure.
signoff:
	@failed=""; \
	for step in signoff-bank signoff-top eco-bank-proof signoff-eco-bank signoff-eco-top $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# supply points
# Both levels' sign-off feeds its grid at the points that the supply contract
# gives, written from the routed layouts and the top's grid settings.
.PHONY: supply-points

supply-points: $(BANK)/final.def $(TOP)/final.def
	$(PYTHON) scripts/supply_points.py bank $(BANK)/final.def --out signoff/agg_bank.supply.toml
	$(PYTHON) scripts/supply_points.py top $(TOP)/final.def --out signoff/quelea_agg.supply.toml
