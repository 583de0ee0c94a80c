Runs
====

One row per run that reached a stage worth recording, oldest first. Slack is
the worst at the slow corner for setup and at the fast corner for hold, in
ps. Flow figures come from the stage's own report, sign-off figures from
``report.json`` of that run. Area is the standard-cell area without fill and
taps. A dash means the run did not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first placement
     - bank
     - detailed placement
     - +84.9
     - 0
     - -
     - 0
     - -
     - 1,011 (synthesis)
     - ``first_synthesis.rst``
   * - first route
     - bank
     - detailed route
     - +63.8
     - 0
     - +9.3
     - 0
     - 6 register-file markers
     - 1,439
     - ``agg_bank_route.rst``
   * - sign-off runs 1 and 2
     - bank
     - sign-off, FAIL (gatesim, record)
     - +71.7
     - 0
     - +8.1
     - 0
     - 0
     - 1,439
     - ``agg_bank_signoff.rst``
   * - sign-off run 3
     - bank
     - sign-off, PASS
     - +96.8
     - 0
     - +7.1
     - 0
     - 0
     - 1,430
     - ``agg_bank_signoff.rst``
   * - abutted register files
     - bank
     - global route, stopped (1 track short)
     - -
     - -
     - -
     - 1 edge
     - -
     - -
     - ``agg_bank_signoff.rst`` (routing step)
   * - saturating-sum ECO
     - bank ECO
     - sign-off, PASS
     - +31.5
     - 0
     - +7.0
     - 0
     - 0
     - 1,448
     - ``eco_bank.rst``
   * - placement, spine 50 um
     - top
     - global route
     - -
     - -
     - -
     - 0 (2.3% of tiles over capacity)
     - -
     - -
     - ``quelea_agg_place.rst``
   * - placement, spine 65 um
     - top
     - global route
     - +44.8
     - 0
     - -
     - 0
     - -
     - 10,114
     - ``quelea_agg_place.rst``
   * - first back-end pass
     - top
     - sign-off, FAIL
     - +46.3
     - 0
     - -174 (shift)
     - 0
     - 0 (GDS cell of the bank differs)
     - 12,816
     - ``quelea_agg_backend.rst``
   * - second back-end pass
     - top
     - finish (flow figures)
     - +52.7
     - 0
     - +5.1
     - 0
     - 0
     - -
     - ``quelea_agg_backend.rst``
   * - allocator ECO
     - top ECO
     - detailed route, failed (17,226 violations)
     - -262 (estimate)
     - -
     - -
     - -
     - 17,226
     - -
     - ``eco_top.rst``
   * - closure pass, bank (ten wide straps, LVT tree, band 22.13 um)
     - bank
     - sign-off, PASS (recorded)
     - +85.4
     - 0
     - +11.8
     - 0
     - 0
     - 1,351
     - ``agg_bank_cts.rst``
   * - closure pass, bank ECO (last repair on extracted wires)
     - bank ECO
     - sign-off, PASS (recorded)
     - +31.2
     - 0
     - +11.9
     - 0
     - 0
     - 1,361
     - ``eco_bank.rst``
   * - closure pass, top (register select, new grid, reordered chains)
     - top
     - sign-off, PASS (second whole run; the first failed only its record check on a stale pending row)
     - +26.8
     - 0
     - +6.3
     - 0
     - 0
     - 12,713
     - ``quelea_agg_backend.rst``, ``quelea_agg_ir.rst``
   * - closure pass, flat timing with all eight banks
     - top and banks
     - own check, PASS (SS and FF, func and shift)
     - +23.7
     - 0
     - +5.5
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - ECO 1 on the routed top (one AND2 gate)
     - top ECO
     - sign-off, PASS (recorded, commit 7191d70)
     - +25.9
     - 0
     - +6.3
     - 0
     - 0
     - 12,714
     - ``eco_top.rst``
   * - ECO revision, flat timing with all eight ECO banks
     - top and banks
     - own check, PASS (SS and FF, func and shift)
     - +16.7
     - 0
     - +5.5
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - release 1.0, clean checkout: layouts rebuilt identical, bank, top and bank ECO with ``--release``
     - all
     - sign-off, PASS (release); own checks pass except the top's clock plan
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - as recorded
     - ``release.rst``
   * - skewed-key test fixed, sweep of seeds 1 to 100 (400 runs)
     - top and top ECO
     - bench, PASS (400 of 400; 378 before the fix)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``skewed_bench.rst``
   * - bench test ``wide_sums`` (preloaded entries) and its two mutants
     - top, top ECO
     - own bench runs, 6 of 6 pass, both mutants killed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``wide_sums_bench.rst``
   * - release 1.1, bank leaves centred, recorded and release runs
     - bank, top, both revisions
     - sign-off, four of four SIGNOFF PASS with --record and with --release
     - +51.1 (top)
     - 0
     - +9.2 (top)
     - 0
     - 0
     - 12,786 (top)
     - ``release.rst``, ``quelea_agg_backend.rst``
   * - ECO bank in flat timing, traced: the flow's SPEF against sign-off's extraction
     - bank ECO, top ECO, release 1.1 layouts
     - flat timing on sign-off's extraction, 6 sessions PASS
     - +34.1 (inside ECO banks, was +17.4)
     - 0
     - +9.2
     - -
     - -
     - -
     - ``eco_bank_context.rst``
   * - ECO 3 trial with new cells on the release 1.1 ECO bank
     - bank ECO 3 (not shipped)
     - routed, equivalent to the ECO 3 RTL
     - +14.4 (flow), count write data +36.9
     - 0
     - +13.7
     - 0
     - 0
     - -
     - ``eco3_trial.rst``
   * - wide-sums run extended to ECO 3's counts, three count mutants
     - top, top ECO, top ECO 3
     - own bench runs, 9 of 9 pass, three mutants killed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``wide_sums_bench.rst``
   * - release 1.2 preparation: both levels re-laid with spare cells, ECO 2 and ECO 1 remade, recorded runs
     - bank, bank ECO, top
     - sign-off, SIGNOFF PASS (recorded)
     - +46.5 (top), +80.5 (bank)
     - 0
     - +8.5 (top)
     - 0
     - 0
     - 12,744 (top)
     - ``spares_relay.rst``, ``eco_bank.rst``, ``eco_top.rst``
   * - ECO 3 in metal on the spares of the ECO bank, recorded runs
     - bank ECO 3, top ECO 3
     - sign-off, SIGNOFF OPEN (bank: mutants 25 of 30, pending; top: levels)
     - +28.4 (bank), +46.5 (top)
     - 0
     - +13.4 (bank), +8.5 (top)
     - 0
     - 0
     - 1,389 (bank)
     - ``eco3_bank.rst``
   * - top's clock leaves split (third attempt at the plan's clock slew), top, top ECO and top ECO 3 recorded again
     - top, top ECO, top ECO 3
     - sign-off, SIGNOFF PASS (recorded; top ECO 3 OPEN on levels)
     - +20.9 (all three)
     - 0
     - +10.6 (all three)
     - 0
     - 0
     - 12,810 (top)
     - ``spares_relay.rst``, ``flat_timing.rst``
   * - release 1.2, clean checkout at ``19bfc14``: ``make signoff SIGNOFF_FLAGS=--release PHASED=1``
     - all six designs
     - sign-off (release): four SIGNOFF PASS; bank ECO 3 FAIL (mutants), top ECO 3 FAIL (levels); own checks pass
     - +20.9 (top), +80.5 (bank)
     - 0
     - +10.6 (top), +13.1 (bank)
     - 0
     - 0
     - 12,810 (top)
     - ``release.rst``
   * - the bank's knot rounds tried on routes cut short after 1 and 5 router iterations (``make probe-route-knots``), before and after alternating the rounds
     - bank
     - detailed route (probe; the release's rounds left 64 and 35 violations, the alternating rounds none)
     - -
     - -
     - -
     - 0
     - 6 register-file markers (after)
     - -
     - ``route_knots.rst``
   * - the top's route step with the same rounds (``flow/route_knots.tcl``), tried on routes cut short after 1 and 5 router iterations (``make probe-route-knots-top``)
     - top
     - detailed route (probe; without rounds 309 violations after 5 iterations, with them none after 1 or 5)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``route_knots.rst``
   * - ECO 3 with the masks above M4 kept (commit ``cd9290b``: routing on M4 and below, 20 nets routed again only in their changed parts), recorded runs and flat timing
     - bank ECO 3, top ECO 3
     - sign-off, SIGNOFF OPEN (bank: mutants 25 of 30, pending; top: levels); masks M1 to M4 and V1 to V3 changed
     - +29.0 (bank), +20.9 (top), flat +10.4
     - 0
     - +13.3 (bank), +10.6 (top), flat +10.6
     - 0
     - 0
     - 1,389 (bank)
     - ``eco3_bank.rst``
   * - the release command again, clean checkout at ``3bef97b`` (ECO 3 with the masks above M4 kept): ``make signoff SIGNOFF_FLAGS=--release PHASED=1``
     - all six designs
     - sign-off (release): four SIGNOFF PASS; bank ECO 3 FAIL (mutants), top ECO 3 FAIL (levels); own checks pass
     - +20.9 (top), +80.5 (bank), +29.0 (bank ECO 3)
     - 0
     - +10.6 (top), +13.1 (bank), +13.3 (bank ECO 3)
     - 0
     - 0
     - 12,810 (top)
     - ``release.rst``
   * - top port budgets read on the routed tree and after extraction, split leaves routed before repair (attempt 1)
     - top
     - sign-off ``--only slack,clocks``, PASS
     - +33.9 (flow +34.2)
     - 0
     - +5.9
     - 0
     - 0
     - 12,905 (top)
     - ``top_budgets.rst``
   * - the same with 30 ps of setup margin in the route step (attempt 2, kept), top and top ECO recorded, ECO 1 made again
     - top, top ECO
     - sign-off, SIGNOFF PASS (recorded)
     - +65.9 (flow +66.5), flat +57.7 (ECO +31.7)
     - 0
     - +11.1, flat +11.1
     - 0
     - 0
     - 12,873 (top)
     - ``top_budgets.rst``
   * - the bank's own bench as the bench of all three bank designs, recorded
     - bank, bank ECO, bank ECO 3
     - sign-off, SIGNOFF PASS (all three; mutants 28, 28 and 27 of 30)
     - +80.5, +29.0, +29.0
     - 0
     - +13.1, +13.4, +13.3
     - 0
     - 0
     - 1,378 (bank)
     - ``bank_bench.rst``
   * - release 1.3, clean checkout at ``b316eac``: ``make signoff SIGNOFF_FLAGS=--release PHASED=1``
     - all six designs
     - sign-off (release): all six SIGNOFF PASS; own checks pass; no failed step
     - +65.9 (tops), +80.5 (bank), +29.0 (bank ECO and ECO 3)
     - 0
     - +11.1 (tops), +13.1 (bank)
     - 0
     - 0
     - 12,873 (top)
     - ``release.rst``
   * - scan checks on the delivered layouts: layouts rebuilt on an empty ``build/``, chain check against the integration notes and scan shift of every final netlist, then ``make signoff PHASED=1`` at ``dac324a``
     - all six designs
     - sign-off: all six SIGNOFF PASS; own checks (the thirteen scan targets among them) pass; no failed step
     - +65.9 (tops), +80.5 (bank), +29.0 (bank ECO and ECO 3)
     - 0
     - +11.1 (tops), +13.1 (bank)
     - 0
     - 0
     - 12,873 (top)
     - ``scan_final.rst``
