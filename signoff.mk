# The whole sign-off: both levels and both ECOs to GDS, the command on each, then the own checks

OWN_CHECKS = check-floorplan-bank check-floorplan-top check-chains-bank check-chains-top check-vt \
  scan-shift-bank reset-x flat-timing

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
