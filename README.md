# Quelea-AGG

Quelea-AGG is a grouping-set hash aggregation unit for an analytics
accelerator, built in the ASAP7 kit at 900 MHz. Rows of four 12-bit dimension
codes and a 32-bit measure come in on a 128-bit AXI4-Stream. Each row updates
one group in each of up to eight grouping sets, hashed over eight hardened
banks of two-way tables (six register files each) that keep a 64-bit sum, a
count and a maximum per group. Partials and flushed tables leave on a 256-bit
AXI4-Stream in the 750 MHz NoC clock through an asynchronous FIFO.

![Routed top level: eight banks in two mirrored rows around the spine](doc/images/quelea_agg.png)

**Release 1.1.** Both levels and both revisions are signed off:
`agg_bank`, `agg_bank-eco`, `quelea_agg` and `quelea_agg-eco` each end in
SIGNOFF PASS in a whole run with `--release`, on layouts that `make` rebuilt
from a clean checkout, and `make signoff` ends with no failed step
(`runs/release.rst`, figures in `runs/signoff.csv`). Release 1.1 re-lays the
top with a delay stage at each bank's clock pin, which closes the top's clock
skew against the plan (61.0 ps, plan 75), and fixes the bench's skewed-key
test; `RELEASE.rst` lists the changes since 1.0 (commit `0f159c1`). The
figures below come from the recorded whole runs at `70a0492` (layouts of
`06e0cbd`), and the release runs at `814efc9` matched every recorded figure;
CI passed on a clean clone of `814efc9`. The RTL is the frozen RTL of `b27e86c` with the allocator's base
revision of `7614db6`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C, 5% OCV | bank +85.4 ps, bank ECO +31.2 ps; top +51.1 ps, top ECO +50.3 ps; flat +41.0 ps base, +17.4 ps ECO | sign-off runs; flat timing (`runs/flat_timing.rst`) |
| clk_noc | 750 MHz, asynchronous | met in both modes, both revisions | top release runs |
| scan shift | 100 MHz | met at both levels, both revisions | release runs (shift mode) |
| hold | SS and FF, 8 ps uncertainty | bank +11.8 ps, bank ECO +11.9 ps; top +9.2 ps, top ECO +9.2 ps; flat +8.7 ps base, +8.7 ps ECO | sign-off runs; flat timing |
| row I/O | 610 ps outside, in and out | within budget | top release runs (sdc, slack) |
| result I/O | 535 ps outside on clk_noc | within budget | top release runs |
| port-register skew | 5% of the period | top 11.4 ps (clk_core, SS), bank 6.3 ps (ECO 6.7 ps) | sign-off runs (clocks) |
| static IR drop | 2% a rail: bank 1.2%, top 0.8%, at the supply contract's points | bank 0.74%; top 0.54% VDD, 0.41% VSS; ECO top 0.54% | release runs (`doc/images/*_ir.png`) |
| power | reported | top 562.8 mW, ECO top 565.2 mW; bank 67.7 mW | sign-off runs |
| hold buffers | top under 3,000 | top 784; bank 312 | flow logs, `runs/quelea_agg_backend.rst` |
| clock insertion, mean at SS / FF | plan: top at most 490 / 255 ps, bank 220 / 110 ps | top 370.1 / 237.4 ps; bank 172.6 / 103.6 ps | `make clock-metrics-top`, `-bank` |
| clock skew at SS | plan: top 75 ps with the banks' leaves, bank 25 ps | top 61.0 ps (41.9 at FF); bank 13.8 ps | as above |
| SLVT share | at most 28% of cells per level | 0% at both levels | own check `check-vt` |
| bank outline | 1.5:1 at 45% starting utilization, 4,100 to 4,400 um2 | 79.06 x 54.27 um, 4,290 um2 | `check-floorplan-bank`, goals |
| M6 band | a third of the bank's M6 tracks left to the top | 283 of 848 tracks (22.13 um) | `check-floorplan-bank` |
| top outline | two mirrored rows of four, channels at most 12 um, at most 75,000 um2 | 369.79 x 194.13 um (71,788 um2), channels 10.8 um | `check-floorplan-top`; goals |
| peak throughput | one row a cycle at eight sets | 100% | bench, test=peak |
| sustained throughput | at least half of peak | 57.9% base, 62.4% ECO | bench, test=workload |
| cells | planned 5,500 (bank) and 52,500 (top), limits 11,000 and 105,000 | 5,496 and 52,633 at synthesis (ECO 5,439 and 52,564) | size check |
| ECO 2 (bank) | at most 250 cells added, 500 moved, proved, signed off | 102 added, 2 removed, 2 resized, 0 moved; SBY proof on z3; equivalent; SIGNOFF PASS | `runs/eco_bank.rst` |
| ECO 1 (allocator) | at most 250 cells added, 500 moved, proved, signed off | 1 added, 0 moved on the re-laid top; equivalent to the patched RTL; SIGNOFF PASS | `runs/eco_top.rst`, `runs/release.rst` |
| skewed keys | lowest set's share before and after ECO 1 | set 7: 4.2% base, 16.7% ECO; longest waits per set in `runs/alloc_order_bench.rst` | bench, test=skewed; `make bench-waits` |
| sign-off | SIGNOFF PASS at every level, both revisions | four of four, with `--record` and with `--release`; `make signoff` with no failed step | `runs/release.rst` |

Timing through the register files rests on their typical-only Liberty,
derated by 10%, so every figure that includes them is an estimate.

## Open items

- **Mutant survivors** of sign-off's draw: 19 (bit 58 of a register file
  model's read data, both tops) and 26 (the clear of the overflow flag, ECO
  top), with 24 and 29 of the base top, are listed with reasons in
  `runs/bench_mutants.rst` and `runs/eco_top.rst`. The faults of 19 and 26
  are killed by the own run `make bench-mutant-sums`, which preloads table
  entries through the bench's own register file model; sign-off's bench
  cannot reach inside the register files, so its draw keeps them
  (`runs/wide_sums_bench.rst`).
- **Top's own flops** span 31.5 ps at SS after routing, over the tree
  builder's aim of 25 ps, because the gated lane FIFO branches come out later
  than the tree step estimates. Each stays within 20 ps of the mean and inside
  the banks' span, so the plan's skew is met (`runs/quelea_agg_backend.rst`).
- **Clock slew** at the top reads 49.2 ps at SS against the plan's 50 ps, at
  one lane's landing register.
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
| `make ci` | the landing checks that `.ci/run` calls: model tests, sign-off's lock, design, bench, coverage and mutant groups, a short skewed-key sweep, the bank's flow through placement, equivalence of the placed bank, early sign-off of both levels and the own floorplan, chain, Vt, scan-shift and reset checks |
| `make place-bank`, `make place-top` | a level through placement; later stages are `cts-`, `route-`, `finish-`, `gds-` and, for the bank, `views-bank` |
| `make signoff` | every layout and view of both levels and both ECOs built first, a whole sign-off run of each, then the own checks (outside CI); `SIGNOFF_FLAGS=--release` for release runs, `RECORD=NAME` to record a run's figures, `ECO_CPUS=8-14` to run the ECO revision beside the base |
| `make signoff-bank`, `make signoff-top` | a whole sign-off run of one level |
| `make eco-bank`, `make eco-top`, `make eco-top-trial` | the two ECOs on copies of the routed databases, and ECO 1 on the placed top |
| `make supply-points` | both levels' supply points, from the routed layouts and the supply contract |
| `make handoff` | the hand-off views of both levels and revisions, with a manifest |
| `make clock-metrics-bank`, `-top`, `make flat-timing`, `flat-timing-eco` | clock figures against the plan, and timing across the hierarchy of each revision |
| `make bench-waits`, `make bench-mutant-order` | each set's longest wait under the allocator's two orders, and the fixed-order mutant that the ECO bench must kill |
| `make bench-skewed-sweep` | the skewed-key test and merge,skewed over seeds 1 to 100 on both revisions (`SKEWED_SEEDS`) |
| `make bench-wide-sums`, `make bench-mutant-sums` | the wide-sums run on preloaded table entries on both revisions, and the two mutants (bit 58, the flag's clear) that it must kill |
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
| `eco/` | the ECO patches and scripts, the ECO count and the proof of the saturating sum |
| `signoff/` | the specification's limits (locked), the configurations, the generated supply points and the pending list |
| `scripts/`, `checks.mk`, `ci.mk` | the project's own checks and the landing checks |
| `bench.mk`, `tests/` | the allocator's order runs and the mutant they must kill |
| `VERSION`, `RELEASE.rst` | the release number and its note |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
