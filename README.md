# Quelea-AGG

Quelea-AGG is a grouping-set hash aggregation unit for an analytics
accelerator, built in the ASAP7 kit at 900 MHz. Rows of four 12-bit dimension
codes and a 32-bit measure come in on a 128-bit AXI4-Stream. Each row updates
one group in each of up to eight grouping sets, hashed over eight hardened
banks of two-way tables (six register files each) that keep a 64-bit sum, a
count and a maximum per group. Partials and flushed tables leave on a 256-bit
AXI4-Stream in the 750 MHz NoC clock through an asynchronous FIFO.

![Routed top level: eight banks in two mirrored rows around the spine](doc/images/quelea_agg.png)

**Release 1.2.** Release 1.2 adds spare cells to both levels (four
clusters in the bank, thirteen along the top's spine) and a third
revision, ECO 3: the count saturates at 2^32 - 1 and sets the overflow
flag, made in metal and vias alone on the spares of the routed ECO bank, so
it needs new masks for the bank's M1 to M4 and V1 to V3 only (M1 to M6 and
V1 to V5 in the release's layout; see "After the release" below). Both levels
were laid out again from committed files with the spares, and ECO 2 and
ECO 1 were made again on them. In the recorded whole runs `agg_bank`,
`agg_bank-eco`, `quelea_agg` and `quelea_agg-eco` end in SIGNOFF PASS, and
`agg_bank-eco3` and `quelea_agg-eco3` in SIGNOFF OPEN: the ECO 3 bank on
its mutant bar (pending, below) and the ECO 3 top only on its levels
check, which reads that bank's run. The release runs (`make signoff
SIGNOFF_FLAGS=--release PHASED=1` on a clean checkout of the release
commit `19bfc14`, `runs/release.rst`) ended the same way: the base and ECO
revisions SIGNOFF PASS at both levels with `--release`, `agg_bank-eco3`
SIGNOFF FAIL on its mutant bar alone and `quelea_agg-eco3` on its levels
check alone, every own check passing, and `make signoff` failing on those
two steps. So the ECO 3 revision is not signed off, and `make signoff`
does not end clean at this release. `VERSION` reads 1.2 and `RELEASE.rst`
is its note. Release 1.1 (commit `814efc9`) is rebuilt as `RELEASE.rst`
says.

**After the release.** ECO 3's layout script now keeps the bank's wire
above M4 (commit `cd9290b`, `runs/eco3_bank.rst`): every net that it routes
again stays on M4 and below, and the 20 nets whose wire reaches higher are
routed again only in their parts whose pins change, below the wire that
stays. So V4, M5, V5 and M6 no longer change. The netlist is the same; the
recorded whole runs of `agg_bank-eco3` and `quelea_agg-eco3` on the new
layout gave the same verdicts (OPEN on the mutant bar and on levels) with
bank setup +29.0 ps and hold +13.3 ps, and the top's figures unchanged.
The other four designs' layouts do not change. `make signoff
SIGNOFF_FLAGS=--release PHASED=1` from a clean checkout of `3bef97b` ended
as at the release: four designs SIGNOFF PASS, the ECO 3 pair SIGNOFF FAIL
on the same two checks, every own check passing (`runs/release.rst`,
section "The release command again at 3bef97b").

## Targets

Figures come from the release runs of `make signoff
SIGNOFF_FLAGS=--release PHASED=1` at `3bef97b`, on layouts rebuilt there
from a clean checkout, with flat timing and the clock figures from the same
command (`runs/release.rst`). Those of the base and ECO revisions equal the
release runs' at the release commit `19bfc14`; the ECO 3 bank's and the
ECO 3 flat timing come from its layout of `cd9290b` (at `19bfc14`: bank
setup +28.4 ps, hold +13.4 ps, flat +9.2 ps). They equal the recorded
whole runs of the preparation (bank levels laid out at commit `de9a916`,
tops at `ccfc1f8`, runs recorded at `50c5ecd` for the banks and `3959bcc`
and after for the tops), which each release run compared with
`runs/signoff.csv`. Release 1.1's are in its own `RELEASE.rst` at `814efc9`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C, 5% OCV | bank +80.5 ps, bank ECO +29.0 ps, bank ECO 3 +29.0 ps; top, top ECO and top ECO 3 +20.9 ps; flat at SS: base +10.4 ps, ECO +10.3 ps, ECO 3 +10.4 ps | sign-off runs; flat timing |
| clk_noc | 750 MHz, asynchronous | met in both modes at all three tops | top sign-off runs |
| scan shift | 100 MHz | met at the bank and the top in every revision | sign-off runs (shift mode) |
| hold | SS and FF, 8 ps uncertainty | bank +13.1 ps, bank ECO +13.4 ps, bank ECO 3 +13.3 ps; top, top ECO and top ECO 3 +10.6 ps; flat at FF +10.6 ps | sign-off runs; flat timing |
| row I/O | 610 ps outside, in and out | within budget (all three tops) | top sign-off runs |
| result I/O | 535 ps outside on clk_noc | within budget (all three tops) | top sign-off runs |
| port-register skew | 5% of the period | bank 5.6 ps; top 17.6 ps (clk_core, SS) | sign-off runs (clocks) |
| static IR drop | 2% a rail: bank 1.2%, top 0.8%, at the supply contract's points | bank 0.74%; top 0.54% VDD, 0.41% VSS (ECO and ECO 3 tops the same) | sign-off runs |
| power | reported | bank 67.7 mW (ECO and ECO 3 67.8 mW); top 562.8 mW, ECO top 565.1 mW, ECO 3 top 565.2 mW | sign-off runs |
| hold buffers | top under 3,000 | top 1,679; bank 290 | flow logs, `runs/spares_relay.rst` |
| clock insertion, mean at SS / FF | plan: top at most 490 / 255 ps, bank 220 / 110 ps | top 364.5 / 231.5 ps; bank 170.1 / 102.6 ps | `make clock-metrics-top`, `-bank` |
| clock skew at SS | plan: top 75 ps with the banks' leaves, bank 25 ps | top 66.7 ps (52.1 at FF); bank 19.2 ps | as above |
| clock slew at SS | plan 50 ps | bank 48.3 ps; top 43.5 ps (42.0 at the flops), after the third attempt | as above; `runs/spares_relay.rst` |
| SLVT share | at most 28% of cells per level | 0% at both levels | own check `check-vt` |
| bank outline | 1.5:1 at 45% starting utilization, 4,100 to 4,400 um2 | 79.06 x 54.27 um, 4,290 um2 | `check-floorplan-bank`, goals |
| M6 band | a third of the bank's M6 tracks left to the top | 283 of 848 tracks (22.13 um) | `check-floorplan-bank` |
| top outline | two mirrored rows of four, channels at most 12 um, at most 75,000 um2 | 369.79 x 194.13 um (71,788 um2), channels 10.8 um | `check-floorplan-top`; goals |
| peak throughput | one row a cycle at eight sets | 100% | bench, test=peak |
| sustained throughput | at least half of peak | 57.9% base, 62.4% ECO and ECO 3 | bench, test=workload |
| cells | planned 5,500 (bank) and 52,500 (top), limits 11,000 and 105,000 | 5,496 and 52,633 at synthesis (ECO 5,439 and 52,564; ECO 3 bank 5,623) | size check |
| spare cells | a cluster large enough for ECO 3, room in every cluster; about 1% at the top | bank 197 gates and 8 flops in 4 clusters; top 780 gates and 52 flops in 13 (1.2%) | `make check-spares-routed`, `runs/spares_relay.rst` |
| ECO 2 (bank) | at most 250 cells added, 500 moved, proved, signed off | 105 added, 1 removed, 0 moved; SBY proof on z3; equivalent; SIGNOFF PASS; no spare used | `runs/eco_bank.rst` |
| ECO 1 (allocator) | at most 250 cells added, 500 moved, proved, signed off | 1 added, 0 moved; equivalent; SIGNOFF PASS (recorded); no spare used | `runs/eco_top.rst` |
| ECO 3 (count) | metal only on spares, same clock insertion, proved, signed off | 0 cells added, removed, moved or resized; 60 spares; masks M1 to M4 and V1 to V3 since `cd9290b` (release layout: M1 to M6, V1 to V5); insertion within 0.09 ps (release layout: 0.54 ps); SBY proof on z3; equivalent; bank SIGNOFF OPEN on mutants (pending), SIGNOFF FAIL on them with `--release`; ECO 3 top OPEN, and FAIL with `--release`, only on its levels check | `runs/eco3_bank.rst`, `runs/release.rst` |
| skewed keys | lowest set's share before and after ECO 1 | set 7: 4.2% base, 16.7% ECO; longest waits per set in `runs/alloc_order_bench.rst` | bench, test=skewed; `make bench-waits` |
| sign-off | SIGNOFF PASS at every level, every revision | with `--release`: bank, bank ECO, top and top ECO PASS; bank ECO 3 FAIL (mutants, pending) and top ECO 3 FAIL (levels); recorded: the same four PASS, the ECO 3 pair OPEN | release runs at `3bef97b` (and `19bfc14`); recorded runs |

Timing through the register files rests on their typical-only Liberty,
derated by 10%, so every figure that includes them is an estimate.

## Open items

- **`make signoff` does not end clean at release 1.2.** The release runs
  at `19bfc14` and again at `3bef97b` (`runs/release.rst`) failed
  `signoff-eco3-bank` on the mutant bar below and `signoff-eco3-top` on its
  levels check, which reads that bank's report; every other check of both ECO 3 designs, the four
  other designs and every own check passed. The release's aim, all six designs
  SIGNOFF PASS with `--release`, is not met. CI passed on clean
  clones of `19bfc14`, `b297b71`, `390b097` (the bank route step's knot
  rounds), `7103bf1` (the same rounds in the top's route step) and
  `1636219` (ECO 3 with the masks above M4 kept; later commits change only
  documents) with an empty HOME (16 passed, 0 failed, 12, 9, about 14, 10
  and 8 min).
- **ECO 3 bank's mutant check** (`signoff/pending`): sign-off's draw catches
  25 of 30 against 26. Survivor 1 holds the forwarded count's saturation off
  and shows only on a count within 16 of 2^32, which sign-off's bench cannot
  reach in its 40 s or preload; `make bench-mutant-count` kills the same
  fault on preloaded counts. Survivors 5, 11, 13 and 19 are the ECO bank's,
  masked at the top by the credit handshake (`runs/eco3_bank.rst`). Read
  against the bank's own ports too, none of the four breaks the interface:
  11 raises `ctl_idle` a cycle earlier, but only once the last write is
  made, so a bench of the bank alone would not close the bar either. So
  `agg_bank-eco3` ends in SIGNOFF OPEN, not PASS, and in SIGNOFF FAIL in a
  release run, where the pending row does not serve.
- **Setup margin at the top** fell from +46.5 to +20.9 ps with the split
  clock leaves that closed the plan's clock slew (third attempt, in
  `runs/spares_relay.rst`): the worst path is a row input into the intake,
  whose budget counts from a port register behind a split leaf. It is
  met; the earlier margin is not restored. The split is made inside the
  incremental global route, so the repair after it timed the twelve new
  clock nets without wire (flow +36.2 ps against sign-off's +20.9 ps); this
  is listed, not mended.
- **Mutant survivors** of sign-off's draw at the tops: 19 (bit 58 of a
  register file model's read data), 26 (the clear of the overflow flag,
  ECO top) and 28 (the same clear, ECO 3 top), with 24 and 29 of the base
  top, are listed with reasons in `runs/bench_mutants.rst`,
  `runs/eco_top.rst` and `runs/eco3_bank.rst`. The faults of 19 and 26 are
  killed by the own run `make bench-mutant-sums`, that of 28 by `make
  bench-mutant-count`.
- **ECO 3 masks**: M1 to M4 and V1 to V3 change (commit `cd9290b`; the
  release's layout at `19bfc14` changed M1 to M6 and V1 to V5). Holding M4
  as well, with M3 as the top layer, was tried and did not route clean (7
  rule markers and 29 dead ends after three rounds). The tie net
  `spare_count_tie46_low` has no spare input left but keeps its wire, M5
  included, with 10 dead ends. Routing on M4 and below cost 170 um of wire
  and 2.5 to 13 ps on the count's and the flag's own paths, which keep at
  least +45.1 ps at SS (`runs/eco3_bank.rst`).
- **Knot rounds in the route steps** were tried after the release, on
  routes cut short (`make probe-route-knots`, `make probe-route-knots-top`,
  `runs/route_knots.rst`): at the bank the release's two rounds of new
  guides left both open, so the step now alternates new guides with plain
  router calls for up to four rounds, and both close. The top's route step
  had no rounds and now takes the same ones (`flow/route_knots.tcl`); its
  routes cut short after 1 and 5 iterations close in one round (309
  violations left without it). Neither release layout changes: both first
  calls route clean, and `7_route.odb` of the bank and the top rebuilt byte
  for byte. A knot left by a finished router call, the kind the rounds were
  written for, has not been met again at either level.
- **`make signoff` with `--release`** cannot record figures in the same run
  (sign-off refuses `--record` with `--release`), so each release has a
  recorded whole run first.
- **Current density** is not checked at either level: the kit gives no
  limit. The integration notes give the currents (DR-32).
- A four-state warning ("unique case: no item matches",
  `rtl/quelea_control.sv` line 81) prints once in every run, at time 0
  before the first clock edge of reset; it was traced and is harmless.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model tests, sign-off's lock, design, bench, coverage and mutant groups, a short skewed-key sweep, the bank's flow through placement, equivalence of the placed bank, early sign-off of both levels and the own floorplan, chain, spare, Vt, scan-shift and reset checks |
| `make place-bank`, `make place-top` | a level through placement; later stages are `cts-`, `route-`, `finish-`, `gds-` and, for the bank, `views-bank` |
| `make signoff` | every layout and view of both levels and all three revisions built first, a whole sign-off run of each of the six designs, then the own checks (outside CI); `SIGNOFF_FLAGS=--release` for release runs, `RECORD=NAME` to record a run's figures, `ECO_CPUS` and `ECO3_CPUS` to run the ECO revisions beside the base, or `PHASED=1` to run the three banks side by side, then two tops, then the third |
| `make signoff-bank`, `make signoff-top` | a whole sign-off run of one level |
| `make eco-bank`, `make eco-top`, `make eco-top-trial` | the two ECOs on copies of the routed databases, and ECO 1 on the placed top |
| `make eco3-bank`, `eco3-bank-views`, `eco3-top`, `eco3-bank-equiv`, `eco3-bank-proof` | ECO 3 on the spares of the routed ECO bank with its masks and insertion checks, its views, the top's GDS with its banks, its equivalence and its proof |
| `make check-spares-bank`, `check-spares-routed`, `check-spares-eco3`, `check-spares-bad` | the spare cells of the placed bank, of the routed layouts and of the ECO 3 bank, and the check on a faulty copy |
| `make supply-points` | both levels' supply points, from the routed layouts and the supply contract |
| `make handoff` | the hand-off views of both levels and revisions, with a manifest |
| `make clock-metrics-bank`, `-top`, `make flat-timing`, `flat-timing-eco`, `flat-timing-eco3` | clock figures against the plan, and timing across the hierarchy of each revision, on sign-off's extraction |
| `make probe-route-knots`, `make probe-route-knots-top` | the bank's or the top's route step on routes cut short (`KNOT_ITERS`), to try its knot rounds; not part of any build |
| `make bench-waits`, `make bench-mutant-order` | each set's longest wait under the allocator's two orders, and the fixed-order mutant that the ECO bench must kill |
| `make bench-skewed-sweep` | the skewed-key test and merge,skewed over seeds 1 to 100 on both revisions (`SKEWED_SEEDS`) |
| `make bench-wide-sums`, `make bench-mutant-sums`, `make bench-mutant-count` | the wide-sums run on preloaded table entries on all three revisions (sums and counts at their bounds), the two mutants that it must kill (bit 58, the flag's clear) and ECO 3's four (a forwarded count that wraps, a flag without its count term, a bound one low, a flag that no longer clears) |
| `make equiv-alloc-base`, `make equiv-alloc-open` | the allocator's base against the frozen RTL, and its descending logic against the patched RTL with the select opened |
| `make model` | the two Murphi models (outside CI; installs rumur) |

Every stage writes its database under `build/` and is redone when the
content of its inputs changes. Each level's layout stages run at a pinned
thread count (`BANK_THREADS=4`, `TOP_THREADS=8`, `ECO_THREADS=3`), since the
placer's and router's results depend on it; at these counts a clean
checkout rebuilds the recorded layouts byte for byte. `THREADS` sets the
sign-off runs and checks, `CPUS` or `CPU_FIRST` their cores.

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with OpenROAD, KLayout, Verilator, SBY and rumur beside them.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, the models, the integration notes (with the supply contract) and the pin orders |
| `rtl/`, `tb/`, `model/` | RTL (one module per file), the self-checking bench, the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage and the settings of each level |
| `eco/` | the ECO patches and scripts (ECO 1, ECO 2 and ECO 3 in metal), the ECO count, the mask comparison and the proof of the saturating sum and count |
| `signoff/` | the specification's limits (locked), the configurations, the generated supply points and the pending list |
| `scripts/`, `checks.mk`, `ci.mk` | the project's own checks and the landing checks |
| `bench.mk`, `tests/` | the allocator's order runs and the mutant they must kill |
| `VERSION`, `RELEASE.rst` | the release number and its note |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
