# Quelea-AGG

Quelea-AGG is a grouping-set hash aggregation unit for an analytics
accelerator, built in the ASAP7 kit at 900 MHz. Rows of four 12-bit dimension
codes and a 32-bit measure come in on a 128-bit AXI4-Stream. Each row updates
one group in each of up to eight grouping sets, hashed over eight hardened
banks of two-way tables (six register files each) that keep a 64-bit sum, a
count and a maximum per group. Partials and flushed tables leave on a 256-bit
AXI4-Stream in the 750 MHz NoC clock through an asynchronous FIFO.

![Placed top level: eight banks in two mirrored rows around the spine](doc/images/quelea_agg.png)

**Status: not signed off.** Both levels are routed with GDS, and the bank
passes every layout, timing and deck check of sign-off. What is open is
listed below and in `signoff/pending`. Figures come from the runs recorded in
`runs/` (bank layout and sign-off at commit `b154af2`, top layout rebuilt under the constraints of
`f02efcb` (third pass), top constraints at `f02efcb`), and each names its run. The RTL
is frozen at `b27e86c`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C, 5% OCV | bank +96.8 ps; top +43.5 ps (third pass, on the bank's views); flat +53.6 ps (second-pass top) | bank sign-off run 3; top sign-off run 2; flat timing |
| clk_noc | 750 MHz, asynchronous | met in the top's sign-off run 2 (slack check passes in both modes) | top sign-off run 2 |
| scan shift | 100 MHz | bank +6.43 ns; flat +3.49 ns | bank sign-off run 3; flat timing |
| hold | SS and FF, 8 ps uncertainty | bank +7.1 ps; top +7.3 ps (third pass); flat -15.2 ps at `scan_in[31]` on the second-pass top, +5.1 ps elsewhere (not rerun on the third pass) | as above |
| row I/O | 610 ps outside, in and out | within budget (sdc and slack checks pass) | top sign-off run 2 |
| result I/O | 535 ps outside on clk_noc | within budget | top sign-off run 2 |
| SLVT share | at most 28% of cells per level | 0% at both levels | own check check-vt |
| bank outline | 1.5:1 at 45% starting utilization, ports on one long edge | 79.06 x 54.27 um (1.46:1), 43.7%, all 323 pins on the south edge | own check check-floorplan-bank |
| M6 band | a third of the bank's M6 tracks left to the top | 283 of 848 tracks (33.4%) | own check check-floorplan-bank |
| top outline | two mirrored rows of four, channels at most 12 um, rows west, results east | 368.06 x 194.13 um, channels 10.37 um, pins on their sides | own check check-floorplan-top |
| layers | banks M1 to M6, top M1 to M7 | met | sign-off routing check; own floorplan checks |
| static IR drop | 2% a rail: bank 1.2%, top 0.8% | bank 1.05%; top 39.6% (open) | bank sign-off run 3; top sign-off run 2 |
| peak throughput | one row a cycle at eight sets | 100% (`bench_peak_rows_pct`) | bench, test=peak |
| sustained throughput | at least half of peak | 57.9% (`bench_sustained_rows_pct`) | bench, test=workload |
| latency | updates written within 10 cycles of acceptance | 9 cycles by construction; partial in the FIFO within 24 (asserted at the ports) | bench, test=latency |
| cells | about 210,000 placed (bank 24,000, top 18,000) | 96,489 at synthesis (bank 5,492, top 52,553); 155,572 placed (8 x 8,460 + 87,892) | first synthesis; sign-off runs |
| ECO 2 (bank) | at most 250 cells added, 500 moved, proved, signed off | 108 added, 0 moved, SBY proof on z3, equivalent, SIGNOFF PASS | bank ECO sign-off |
| ECO 1 (allocator) | at most 250 cells added, 500 moved, proved, signed off | not delivered: about 700 copied gates needed (open) | runs/eco_top.rst |
| sign-off | SIGNOFF PASS at every level, both revisions | bank PASS, bank ECO PASS, top FAIL (open), top ECO not run | runs/ |

Timing through the register files rests on their typical-only Liberty,
derated by 10%, so every figure that includes them is an estimate.

## Open items

- **Top IR drop**: 39.6% against the top's 0.8% share with bump-like supply
  points on the M7 straps. The straps cannot spread the banks' 540 mW; a mesh
  above M7 or a strap over the middle of each bank is the next step
  (`runs/quelea_agg_ir.rst`).
- **Flat timing** was last run on the second-pass top, where it found a hold
  miss of -15.2 ps at `scan_in[31]`. The third pass, rebuilt under the
  corrected chain numbering, passes sign-off's slack check (hold +7.3 ps),
  but flat timing has not been rerun on it.
- **Allocator ECO**: the routed top keeps no net for the pairwise contests,
  so the patch needs about 700 copied gates against 250. Keeping the contest
  vectors as nets in the base allocator would fix this, and changes the base
  (`runs/eco_top.rst`). The ECO top, and with it the ECO bank inside it, is
  not signed off.
- **Record**: the top has no passing whole run, so `runs/signoff.csv` has rows
  for the bank and the bank ECO only.
- **Sizes**: the design is 96,489 cells at synthesis against the 210,000
  estimated. The plan's sizes are corrected to the measured ones; the bank's
  starting utilization is 43.7% against 45% because the register files' pins
  need their rows on a 2.16 um grid.
- **Mutant survivors**: five at the top and four at the bank, each with its
  reason in `runs/bench_mutants.rst` and `runs/agg_bank_signoff.rst`.

Closed: the bank (SIGNOFF PASS, 27 checks), the bank ECO (SIGNOFF PASS, 29
checks, 108 cells added and none moved), flat timing of the top with all
eight banks in both modes at SS and FF except the `scan_in[31]` hold miss,
the bench (twelve runs, coverage
99.7% of lines and 98.7% of branches at the top), both Murphi models, and
the own floorplan, chain, Vt, scan-shift and reset checks.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: model tests, sign-off's lock, design and bench groups, the bank's flow through placement, equivalence of the placed bank with its RTL, early sign-off of both levels and the own floorplan, chain, Vt, scan-shift and reset checks |
| `make place-bank`, `make place-top` | a level through placement; later stages are `cts-`, `route-`, `finish-`, `gds-` and, for the bank, `views-bank` |
| `make signoff` | every level and both ECOs rebuilt to GDS, a whole sign-off run of each, then the own checks (outside CI) |
| `make signoff-bank`, `make signoff-top` | a whole sign-off run of one level |
| `make eco-bank`, `make eco-top` | the two ECOs on copies of the routed databases |
| `make model` | the two Murphi models (outside CI; installs rumur) |

Every stage writes its database under `build/` and is redone only when the
content of its inputs changes. The scripts pin their thread count
(`THREADS`, `CPUS`).

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence run on the tools listed in `tools/README.rst`,
with OpenROAD, KLayout, Verilator and rumur beside them.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, the models and the integration notes |
| `rtl/`, `tb/`, `model/` | RTL (one module per file), the self-checking bench, the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage and the settings of each level |
| `eco/` | the ECO patches, scripts and the proof of the saturating sum |
| `signoff/` | the specification's limits (locked), the configurations and the pending list |
| `scripts/`, `checks.mk`, `ci.mk` | the project's own checks and the landing checks |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
