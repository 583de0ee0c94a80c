# Quelea-AGG

Quelea-AGG is a grouping-set hash aggregation unit for an analytics
accelerator, built in the ASAP7 kit at 900 MHz. Rows of four 12-bit dimension
codes and a 32-bit measure come in on a 128-bit AXI4-Stream. Each row updates
one group in each of up to eight grouping sets, hashed over eight hardened
banks of two-way tables (six register files each) that keep a 64-bit sum, a
count and a maximum per group. Partials and flushed tables leave on a 256-bit
AXI4-Stream in the 750 MHz NoC clock through an asynchronous FIFO.

![Routed top level: eight banks in two mirrored rows around the spine](doc/images/quelea_agg.png)

**Release 1.3.** Release 1.3 gives the bank partition a contract at its own
ports and a bench of its own, and mends the top's port budgets. The
interface now says what the bank does with every input in each of its
states, what the top must not send and when, and the exact edges of
`upd_credit` and `ctl_idle` (section "Bank interface"). The bank's bench
(`tb/agg_bank_tb.sv`), written from that contract, replaces the top's bench
as the bench of all three bank designs: it loses none of the top bench's
mutant kills and catches two more in each, so `agg_bank-eco3` passes its
mutant bar (27 of 30) and is signed off (`runs/bank_bench.rst`). At the
top, the flow picked the port budgets' reference pin on a clock tree
without wire and timed the split clock leaves without routes; both are
mended, and the re-laid top reads +65.9 ps of setup at SS in sign-off,
up from +20.9 ps (`runs/top_budgets.rst`). ECO 1 was made again on the new
top. The RTL and the banks' layouts did not change. In the recorded whole
runs all six designs end in SIGNOFF PASS, and so they did in the release
run: `make signoff SIGNOFF_FLAGS=--release PHASED=1` on a clean checkout of
the release commit `b316eac` ended with all six designs SIGNOFF PASS with
`--release`, every own check passing and no failed step (`runs/release.rst`).
Release 1.3 is signed off in all three revisions at both levels.
CI passed on a clean clone of `b316eac` with an empty HOME (15 passed, 0
failed, 14 min, beside the release run).
`VERSION` reads 1.3 and `RELEASE.rst` is its note.

**Since release 1.3.** The scan chains are now checked as they ship: the
chain check traces the final DEF of each level in all three revisions, the
top with its banks' own chains, against the integration notes' table of
chain lengths, and the scan shift simulation shifts every chain of each
final netlist, the top's 32 with the eight banks' netlists of its
revision. All six designs pass both (`runs/scan_final.rst`), and both are
own checks of `make signoff`, beside a run that requires each to fail on
a copy with one chain broken. The interface and integration notes state
eleven rules more exactly; no RTL, constraint or layout changed. `make
signoff PHASED=1` at `dac324a`, on layouts rebuilt on an empty `build/`,
ended with all six designs SIGNOFF PASS at release 1.3's figures and no
failed step, and CI passed on a clean clone of `9925dab` with an empty HOME
(15 passed, 0 failed, 13 min). Release 1.2 (commit
`19bfc14`, its release command run again at `3bef97b`) is rebuilt from a
checkout of that commit with `make signoff`, as its `RELEASE.rst` says.

## Targets

Figures come from the recorded whole runs of release 1.3 (the banks with
their own bench as committed in `00e7b92`, the base and ECO tops on the
layout of `643d43e`, the ECO 3 top at `00e7b92`; `runs/signoff.csv`), flat timing and the clock
figures from `make flat-timing`, `-eco`, `-eco3` and `make
clock-metrics-top` on the same layouts (`runs/top_budgets.rst`,
`runs/release.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C, 5% OCV | bank +80.5 ps, bank ECO +29.0 ps, bank ECO 3 +29.0 ps; top, top ECO and top ECO 3 +65.9 ps; flat at SS: base +57.7 ps, ECO +31.7 ps, ECO 3 +31.7 ps (inside the ECO banks) | sign-off runs; flat timing |
| clk_noc | 750 MHz, asynchronous | met in both modes at all three tops | top sign-off runs |
| scan shift | 100 MHz | met at the bank and the top in every revision | sign-off runs (shift mode) |
| scan chains | 32 chains with the lengths and clocks of the integration notes' table, each shifted | all six final layouts and netlists match the table and shift clean, the tops through their banks | own checks `check-chains-final-*`, `scan-shift-final-*` (`runs/scan_final.rst`) |
| hold | SS and FF, 8 ps uncertainty | bank +13.1 ps, bank ECO +13.4 ps, bank ECO 3 +13.3 ps; top, top ECO and top ECO 3 +11.1 ps; flat at FF +11.1 ps | sign-off runs; flat timing |
| row I/O | 610 ps outside, in and out | within budget (all three tops) | top sign-off runs |
| result I/O | 535 ps outside on clk_noc | within budget (all three tops) | top sign-off runs |
| port-register skew | 5% of the period | bank 5.6 ps; top 17.9 ps (clk_core, SS) | sign-off runs (clocks) |
| static IR drop | 2% a rail: bank 1.2%, top 0.8%, at the supply contract's points | bank 0.74%; top 0.54% VDD, 0.41% VSS (ECO and ECO 3 tops the same) | sign-off runs |
| power | reported | bank 67.9 mW from its own workload run (ECO and ECO 3 68.0 mW; release 1.2: 67.7 mW from the top's workload); top 565.1 mW, ECO top 566.6 mW, ECO 3 top 566.7 mW in the release run, every bank counted at the power of its own bench (the recorded runs of the base and ECO tops, which counted the banks at their earlier 67.7 and 67.8 mW, read 563.0 and 565.4 mW) | sign-off runs; `runs/bank_bench.rst` |
| hold buffers | top under 3,000 | top 1,530; bank 290 | flow logs, `runs/top_budgets.rst` |
| clock insertion, mean at SS / FF | plan: top at most 490 / 255 ps, bank 220 / 110 ps | top 366.0 / 232.8 ps; bank 170.1 / 102.6 ps | `make clock-metrics-top`, `-bank` |
| clock skew at SS | plan: top 75 ps with the banks' leaves, bank 25 ps | top 67.6 ps (52.7 at FF); bank 19.2 ps | as above |
| clock slew at SS | plan 50 ps | bank 48.3 ps; top 43.2 ps | as above |
| SLVT share | at most 28% of cells per level | 0% at both levels | own check `check-vt` |
| bank outline | 1.5:1 at 45% starting utilization, 4,100 to 4,400 um2 | 79.06 x 54.27 um, 4,290 um2 | `check-floorplan-bank`, goals |
| M6 band | a third of the bank's M6 tracks left to the top | 283 of 848 tracks (22.13 um) | `check-floorplan-bank` |
| top outline | two mirrored rows of four, channels at most 12 um, at most 75,000 um2 | 369.79 x 194.13 um (71,788 um2), channels 10.8 um | `check-floorplan-top`; goals |
| peak throughput | one row a cycle at eight sets | 100% | top bench, test=peak |
| sustained throughput | at least half of peak | 57.9% base, 62.4% ECO and ECO 3 | top bench, test=workload |
| cells | planned 5,500 (bank) and 52,500 (top), limits 11,000 and 105,000 | 5,496 and 52,633 at synthesis (ECO 5,439 and 52,564; ECO 3 bank 5,623) | size check |
| spare cells | a cluster large enough for ECO 3, room in every cluster; about 1% at the top | bank 197 gates and 8 flops in 4 clusters; top 780 gates and 52 flops in 13 (1.2%) | `make check-spares-routed`, `runs/spares_relay.rst` |
| ECO 2 (bank) | at most 250 cells added, 500 moved, proved, signed off | 105 added, 1 removed, 0 moved; SBY proof on z3; equivalent; SIGNOFF PASS; no spare used | `runs/eco_bank.rst` |
| ECO 1 (allocator) | at most 250 cells added, 500 moved, proved, signed off | made again on the re-laid top: 1 added, 0 moved; equivalent; SIGNOFF PASS; no spare used | `runs/eco_top.rst`, `runs/top_budgets.rst` |
| ECO 3 (count) | metal only on spares, same clock insertion, proved, signed off | 0 cells added, removed, moved or resized; 60 spares; masks M1 to M4 and V1 to V3; insertion within 0.09 ps; SBY proof on z3; equivalent; bank SIGNOFF PASS (27 of 30 mutants); ECO 3 top SIGNOFF PASS | `runs/eco3_bank.rst`, `runs/bank_bench.rst` |
| skewed keys | lowest set's share before and after ECO 1 | set 7: 4.2% base, 16.7% ECO; longest waits per set in `runs/alloc_order_bench.rst` | top bench, test=skewed; `make bench-waits` |
| bank bench | the bank held to its contract at its own ports | 12 runs, 0.4 s together; lines and branches 100% (ECO banks 99.0% and 98.8%); mutants 28, 28 and 27 of 30 | `runs/bank_bench.rst` |
| sign-off | SIGNOFF PASS at every level, every revision | all six designs SIGNOFF PASS, recorded and with `--release`; `make signoff` with no failed step | recorded whole runs; release run at `b316eac` |

Timing through the register files rests on their typical-only Liberty,
derated by 10%, so every figure that includes them is an estimate.

## Open items

- **The flow's final setup at the top is 0.6 ps kinder than sign-off's**
  (+66.5 against +65.9 ps at SS) on the same routed wire. With the port
  budgets read on the extracted wires, what is left is the two
  extractions, and the flow ranking the budgets' reference pin over both
  corners together where sign-off ranks it one corner at a time
  (`runs/top_budgets.rst`). Timed at SS alone, the flow reads +66.1 ps, so
  0.4 ps comes from the corners and 0.2 ps from the extraction. Before the
  mend the flow read 15 ps more than sign-off; the aim of a flow no kinder
  than sign-off is not met exactly.
- **Bank mutant survivors** of the bank's bench: 12 and 18 (ECO 3: 13 and
  19) change an output only under inputs that the contract forbids or
  cannot occur (eight credits owed with the last spill credit home, or a
  fifth spill credit); ECO 3's survivor 1 is the long counter that the bar
  allows for, killed by `make bench-mutant-count` on preloaded counts; ECO
  3's control survivor 109 (the history register's clock gate held on) was
  not proved within sign-off's minute and no run shows it
  (`runs/bank_bench.rst`).
- **Top mutant survivors** of sign-off's draw: 19 (bit 58 of a register
  file model's read data), 24 and 29 of the base top, and 26 (the clear of
  the overflow flag, ECO top) and 28 (the same clear, ECO 3 top), listed
  with reasons in `runs/bench_mutants.rst`, `runs/eco_top.rst` and
  `runs/eco3_bank.rst`. The faults of 19 and 26 are killed by the own run
  `make bench-mutant-sums`, that of 28 by `make bench-mutant-count`.
- **The bank's sum and count bounds** cannot be reached from its ports
  within sign-off's 40 s. The bank's bench checks that nothing saturates
  and no trailer's flag is set below them; the bounds rest on the own
  preloaded runs `make bench-wide-sums` and `make bench-mutant-count` and
  on the proofs (DR-33, DR-40).
- **ECO 3 masks**: M1 to M4 and V1 to V3 change (commit `cd9290b`; the
  release's layout at `19bfc14` changed M1 to M6 and V1 to V5). Holding M4
  as well, with M3 as the top layer, was tried and did not route clean (7
  rule markers and 29 dead ends after three rounds). The tie net
  `spare_count_tie46_low` has no spare input left but keeps its wire, M5
  included, with 10 dead ends. Routing on M4 and below cost 170 um of wire
  and 2.5 to 13 ps on the count's and the flag's own paths, which keep at
  least +45.1 ps at SS (`runs/eco3_bank.rst`).
- **Knot rounds in the route steps** were tried after release 1.2, on
  routes cut short (`make probe-route-knots`, `make probe-route-knots-top`,
  `runs/route_knots.rst`): at the bank the release's two rounds of new
  guides left both open, so the step now alternates new guides with plain
  router calls for up to four rounds, and both close. The top's route step
  had no rounds and now takes the same ones (`flow/route_knots.tcl`); its
  routes cut short after 1 and 5 iterations close in one round (309
  violations left without it). Neither layout of release 1.2 changed: both first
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
| `make ci` | the landing checks that `.ci/run` calls: model tests, sign-off's lock, design, bench, coverage and mutant groups of the top and of the bank side by side, a short skewed-key sweep, the bank's flow through placement, equivalence of the placed bank, early sign-off of both levels and the own floorplan, chain, spare, Vt, scan-shift and reset checks |
| `make place-bank`, `make place-top` | a level through placement; later stages are `cts-`, `route-`, `finish-`, `gds-` and, for the bank, `views-bank` |
| `make signoff` | every layout and view of both levels and all three revisions built first, a whole sign-off run of each of the six designs, then the own checks (outside CI); `SIGNOFF_FLAGS=--release` for release runs, `RECORD=NAME` to record a run's figures, `ECO_CPUS` and `ECO3_CPUS` to run the ECO revisions beside the base, or `PHASED=1` to run the three banks side by side, then two tops, then the third |
| `make signoff-bank`, `make signoff-top` | a whole sign-off run of one level |
| `make eco-bank`, `make eco-top`, `make eco-top-trial` | the two ECOs on copies of the routed databases, and ECO 1 on the placed top |
| `make eco3-bank`, `eco3-bank-views`, `eco3-top`, `eco3-bank-equiv`, `eco3-bank-proof` | ECO 3 on the spares of the routed ECO bank with its masks and insertion checks, its views, the top's GDS with its banks, its equivalence and its proof |
| `make check-chains-final`, `make scan-shift-final`, `make check-scan-bad` | the chain check against the integration notes' table and the scan shift simulation on the final layout and netlist of each level and revision (`-bank`, `-eco-bank`, `-eco3-bank`, `-top`, `-eco-top`, `-eco3-top` for one), and both on copies with one chain broken |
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
