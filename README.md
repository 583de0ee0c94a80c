# Quelea-AGG

Quelea-AGG is a grouping-set hash aggregation unit for an analytics
accelerator, built in the ASAP7 kit at 900 MHz. Rows of four 12-bit dimension
codes and a 32-bit measure come in on a 128-bit AXI4-Stream. Each row updates
one group in each of up to eight grouping sets, hashed over eight hardened
banks of two-way tables (six register files each) that keep a 64-bit sum, a
count and a maximum per group. Partials and flushed tables leave on a 256-bit
AXI4-Stream in the 750 MHz NoC clock through an asynchronous FIFO.

![Routed top level: eight banks in two mirrored rows around the spine](doc/images/quelea_agg.png)

**Status: the bank, the bank ECO and the top are signed off (SIGNOFF PASS, whole runs, figures in `runs/signoff.csv`). The ECO top's whole run was still running when this README was written (see Open items).** Figures come from the runs recorded in `runs/`, each
named beside its figure, on layouts built from commit `e88c4b3 (bank) and d793602 (top)` (bank layout
08:35, top layout 09:06 of that build). The RTL is the frozen RTL of
`b27e86c` with the allocator's base revision of `7614db6`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C, 5% OCV | bank +85.4 ps; top +26.8 ps; flat +23.7 ps at SS in functional mode (top to bank +203, bank to top +165, inside banks +81) | bank and top sign-off; flat timing |
| clk_noc | 750 MHz, asynchronous | met in both modes (slack check passes) | top sign-off |
| scan shift | 100 MHz | met at both levels (slack check, shift mode) | bank and top sign-off |
| hold | SS and FF, 8 ps uncertainty | bank +11.8 ps; top +6.3 ps; flat +5.5 ps at FF (the earlier -15.2 ps at `scan_in[31]` is closed) | bank and top sign-off; flat timing |
| row I/O | 610 ps outside, in and out | within budget (sdc and slack checks) | top sign-off |
| result I/O | 535 ps outside on clk_noc | within budget | top sign-off |
| static IR drop | 2% a rail: bank 1.2%, top 0.8%, at the supply contract's points | bank 0.74% (5.2 mV); top 0.54% on VDD (3.79 mV, at bank 0) and 0.41% on VSS, 562.6 mW | bank and top sign-off (`doc/images/*_ir.png`) |
| hold buffers | top under 3,000 (was 10,834) | top 1,411 (248 after the tree, 1,163 at routing); bank 312 | top and bank flow logs, `runs/scan_reorder.rst` |
| clock insertion, mean at SS / FF | plan: top at most 490 / 255 ps, bank 220 / 110 ps | top 369.6 / 236.8 ps (was 421 / 230); bank 172.5 / 103.6 ps (was 201 / 105) | `make clock-metrics-top`, `-bank` |
| clock skew at SS | plan: top 75 ps with the banks' leaves, bank 25 ps | top 75.4 ps (open, 0.4 ps over); bank within plan | as above |
| spine repeaters | planned, not left to repair | nets of 50 um or more on M4 to M7, a repeater at least every 100 um: 3,840 repeaters in 2,367 nets, then 920 timing buffers | top placement log |
| SLVT share | at most 28% of cells per level | 0% at both levels | own check check-vt |
| bank outline | 1.5:1 at 45% starting utilization, 4,100 to 4,400 um2 | 79.06 x 54.27 um, 4,290 um2 | bank sign-off, goals |
| M6 band | a third of the bank's M6 tracks left to the top | 283 of 848 tracks (22.13 um), wide-strap spacing counted | own check check-floorplan-bank |
| top outline | two mirrored rows of four, channels at most 12 um, at most 75,000 um2 | 369.79 x 194.13 um (71,787 um2), channels 10.8 um | own check check-floorplan-top; top sign-off goals |
| peak throughput | one row a cycle at eight sets | 100% (`bench_peak_rows_pct`) | bench, test=peak |
| sustained throughput | at least half of peak | 57.9% (`bench_sustained_rows_pct`) | bench, test=workload |
| cells | planned 5,500 (bank) and 52,500 (top), limits 11,000 and 105,000 | 5,496 and 52,633 at synthesis | sign-off size check |
| ECO 2 (bank) | at most 250 cells added, 500 moved, proved, signed off | 98 added plus 4 repair buffers, 0 moved, SBY proof on z3, equivalent; SIGNOFF PASS (setup +31.2 ps, hold +11.9 ps) | `runs/eco_bank.rst` |
| ECO 1 (allocator) | at most 250 cells added, 500 moved, proved, signed off | 1 added, 0 moved (placed trial and routed top), equivalent to the patched RTL; whole sign-off run not finished at this commit | `runs/eco_top.rst` |
| sign-off | SIGNOFF PASS at every level, both revisions | bank PASS; bank ECO PASS; top PASS (30 checks); top ECO: whole run not finished | `runs/signoff.csv` |

Timing through the register files rests on their typical-only Liberty,
derated by 10%, so every figure that includes them is an estimate.

## Open items

- **ECO top sign-off**: the ECO itself is one AND2 gate (1 added, 0 moved on
  the placed and the routed top, equivalent to the patched RTL), and the
  ECO bank is signed off. The whole run of `quelea_agg-eco` was still
  running at this commit; `signoff/pending` keeps the row `eco_top`.
- **Top clock skew**: 75.4 ps at SS against 75 ps in the plan, by the
  project's clock figures, set by the banks' register files, which the bank
  clocks early on purpose (`runs/quelea_agg_backend.rst`). `make signoff`
  fails on it.
- **Release**: `signoff run --release` was not run, `make signoff` from a
  clean checkout was not run and recorded, and no release is marked.
- **Build stamps** hold the whole command line, CPU list included, so a
  stage run with another `CPUS` is redone. The top's floorplan to placement
  stages in `build/` were redone once so at three threads; the final files
  were not affected.
- **Review findings**: DR-24 has no proof of the base with the select
  opened, DR-25's longest wait per set is not reported, DR-26's mutant in
  `lane_beats` was not drawn, and current density is not checked (DR-32).
  Mutant survivors and their reasons are in `runs/bench_mutants.rst` and
  `runs/agg_bank_signoff.rst`.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model tests, sign-off's lock, design, bench, coverage and mutant groups, the bank's flow through placement, equivalence of the placed bank, early sign-off of both levels and the own floorplan, chain, Vt, scan-shift and reset checks |
| `make place-bank`, `make place-top` | a level through placement; later stages are `cts-`, `route-`, `finish-`, `gds-` and, for the bank, `views-bank` |
| `make signoff` | every level and both ECOs rebuilt to GDS, a whole sign-off run of each, then the own checks (outside CI) |
| `make signoff-bank`, `make signoff-top` | a whole sign-off run of one level |
| `make eco-bank`, `make eco-top`, `make eco-top-trial` | the two ECOs on copies of the routed databases, and ECO 1 on the placed top |
| `make supply-points` | both levels' supply points, from the routed layouts and the supply contract |
| `make handoff` | the hand-off views of both levels and revisions, with a manifest |
| `make clock-metrics-bank`, `-top`, `make flat-timing` | clock figures against the plan, and timing across the hierarchy |
| `make model` | the two Murphi models (outside CI; installs rumur) |

Every stage writes its database under `build/` and is redone when the
content of its inputs changes. The scripts pin their thread count
(`THREADS`, `CPUS`): the bank's stages were run at `THREADS=4`, the top's at
`THREADS=8`, and a stage run at another count is a different run.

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
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
