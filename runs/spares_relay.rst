Release 1.2: spare cells and the re-lay of both levels
======================================================

Both levels were laid out again from committed files with their spare cells
(plan, "Spare cells"): four clusters in the bank (197 gates, 8 flops) and
thirteen along the top's spine (780 gates, 52 flops). Outline, pin order,
the M6 band, the power grid and the supply contract are those of release
1.1, and the RTL is unchanged. ECO 2 was made again on the new bank and ECO
1 on the new top, with their scripts; neither uses or moves a spare.

How the spares go in
--------------------

The spare flops are made in the scan step, before the trial placement, with
D tied low and SE on the scan enable. They go to their clusters before the
chains are ordered, so they are stitched like any other flop, and the tree
builder serves them. The gates and tie cells are made after global
placement, laid out at half density around each cluster's centre, and the
legal placement spreads them. Gates and ties are held (dont_touch) from
then on, the flops once the tree is built, since a held sink stops the tree
builder.

Four problems came up on the way:

* A tie net and its tie cell had the same name, which sign-off's netlist
  reader refused. The nets are now ``spare_CLUSTER_tieN_low``.
* Eight inputs to a tie cell, with the tie cells laid out after the gates,
  made long tie nets, and the bank's global route overflowed by one track at
  two edges. With four inputs a tie cell, placed among its loads, it routes.
* The bank's first route with the final mix left a three-marker knot on M5
  over the register files that two further router calls did not open. The
  route step now routes the nets of a knot again from new guides; the final
  bank routed clean in its first call, so this path has not run since.
* The re-laid top failed sign-off's clock slew at TT (68.2 ps against 60 at
  21 registers of one leaf). The route step now takes each clock leaf that
  reads more than 45 ps at SS on the global routes up to BUFx16f or BUFx24
  (95 leaves), before hold repair.

Before and after
----------------

Release 1.1 figures are from its recorded runs (commit 70a0492); release
1.2 figures from the recorded runs of this preparation (the bank's layouts
of de9a916, the top's of ccfc1f8, which split the clock leaves, below) and
the project's clock figures (``make clock-metrics-bank``, ``-top``) on the
same layouts. The recorded runs ended in SIGNOFF PASS for the bank, the ECO
bank, the top and the ECO top, and in SIGNOFF OPEN for the ECO 3 bank
(mutants, ``runs/eco3_bank.rst``) and the ECO 3 top (its levels check reads
that bank's run).

.. list-table:: Bank
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells, without fill, taps and register files (sign-off's
       figure; spares and their tie cells)
     - 7,139
     - 7,498 (205, 121)
   * - cell area (sign-off)
     - 1,350.8 um2
     - 1,378.1 um2
   * - utilization
     - 76.5%
     - 77.2%
   * - setup at SS / hold at FF (sign-off)
     - +85.4 / +11.8 ps
     - +80.5 / +13.1 ps
   * - ECO bank, setup / hold
     - +31.2 / +11.9 ps
     - +29.0 / +13.4 ps
   * - hold buffers (flow)
     - 290
     - 290
   * - clock insertion, SS / FF
     - 172.6 / 103.6 ps
     - 170.1 / 102.6 ps
   * - clock skew, SS / FF (plan 25 ps)
     - 13.8 / 12.4 ps
     - 19.2 / 20.9 ps
   * - clock slew at SS
     - 48.2 ps
     - 48.3 ps
   * - port-register skew at SS
     - 6.3 ps
     - 5.6 ps
   * - static IR drop, VDD / VSS (limit 1.2%)
     - 0.74%
     - 0.74% / 0.74%
   * - power
     - 67.70 mW
     - 67.69 mW

.. list-table:: Top
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells, without fill, taps and banks (sign-off's figure;
       spares and their tie cells)
     - 82,417
     - 81,288 (832, 468)
   * - utilization
     - 67.03%
     - 67.07%
   * - setup at SS / hold at FF (flow's timing)
     - +42.8 / +8.7 ps
     - +36.2 / +11.0 ps
   * - hold buffers (flow)
     - 784
     - 1,679
   * - clock insertion, SS / FF
     - 370.1 / 237.4 ps
     - 364.5 / 231.5 ps
   * - clock skew with the banks' leaves, SS / FF (plan 75 ps)
     - 61.0 / 41.9 ps
     - 66.7 / 52.1 ps
   * - clock slew at SS (plan 50 ps)
     - 49.2 ps
     - 43.5 ps (a bank's spill clock gate); 42.0 ps at the flops
   * - setup at SS / hold at FF (sign-off)
     - +51.1 / +9.2 ps
     - +20.9 / +10.6 ps
   * - port-register skew at SS, clk_core
     - 11.4 ps
     - 17.6 ps
   * - clock slew at TT at the registers (sign-off, limit 60 ps)
     - passed
     - 34.0 ps
   * - static IR drop, VDD / VSS (limit 0.8%)
     - 0.54% / 0.41%
     - 0.54% / 0.41%
   * - power
     - 562.8 mW
     - 562.8 mW
   * - ECO 1
     - 1 added, 0 moved
     - 1 added, 0 moved

The top's hold buffers rose from 784 to 1,679, within the target of 3,000. The bank's own
tree now also serves its eight spare flops on the root clock beside the
clusters, which widened its skew by 5 to 8 ps, within the plan.

Clock slew at the top: three attempts
-------------------------------------

The plan holds every clock pin to 50 ps at SS (plan, "Clock trees"). The
first re-laid top missed it at 21 registers of one leaf; sign-off, which
measures at TT against 60 ps, failed it there too (68.2 ps).

1. Leaves over 50 ps at SS on the global routes took the next larger clock
   buffer, up to BUFx24.
2. The aim went down to 45 ps, since the detailed routes added up to 3 ps
   (95 leaves upsized, commit 1fc1399). One lane clock gate,
   ``g_lane[3].u_fifo.g_entry[5].u_gate.u_icg``, still read 51.8 ps. Its
   leaf already had the largest buffer, spanned 33 um and also drove six
   bank clock buffers.
3. A leaf that stays over the aim with the largest buffer is now split
   (commit ccfc1f8): a copy of its buffer, on the same input net and so at
   the same depth, is set among the leaf's registers and clock gates beyond
   half the farthest one's distance and takes them over; spare flops stay
   on their leaf. Twelve leaves were split on the global routes, one of
   them the root of ``clk_noc`` (one far load, the NoC reset
   synchronizer's first stage).

The third attempt closed it: the worst clock pin reads 43.5 ps at SS (a
bank's spill clock gate) and 42.0 ps at the flops, and ``make
clock-metrics-top`` passes every figure of the plan. It cost margin
elsewhere, all within the limits: sign-off's setup slack at SS fell from
+46.5 to +20.9 ps, on the row input paths into the intake
(``row_tuser[0]`` to ``u_intake.need_following[6]``), whose budget counts
from a port register behind a split leaf; the port-register skew of
``clk_core`` at SS rose from 13.6 to 17.6 ps (limit 55.6 ps), and that of
``clk_noc`` in shift mode at FF to 20.7 ps, at the reset synchronizer that
moved to the root's copy; the flow's hold buffers rose from 1,487 to 1,679.
Flat timing at SS, with both levels on sign-off's extraction, keeps +10.4 ps
of setup (``make flat-timing``). The root of ``clk_noc`` did not need the
split (its pins read 20 ps at SS once routed): the split takes the global
routes' estimate, which read 70.5 ps there.

A weakness of the third attempt, found in the route log and not mended: the
split is made inside the incremental global route, and until that ends the
router has no routes for the twelve new clock nets, so the repair that
follows (repair_design, setup and hold repair) times the split leaves
without wire; the router warns of it for all twelve. The flow's final
timing, on the routed wires, read +36.2 ps of setup where sign-off reads
+20.9 ps, the reverse of the earlier layouts (+30.6 against +46.5). Ending
the incremental route after the split and starting it again before repair
would give the repair real wires; that needs another re-lay of the top and
its three sign-off runs, and was not done.
