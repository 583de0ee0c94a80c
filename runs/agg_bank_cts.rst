Bank clock tree: register file clocks
=====================================

The bank's tree is built with the six register files' clock pins taken off
the net, and the register files are hung on the register tree afterwards.
The first way of hanging them put their clocks 170 ps behind the flops, and
hold repair ran out of buffers. This record covers that run and the branch
that replaced it.

First run
---------

Each register file got a twin of the nearest ungated leaf buffer, on that
leaf's parent net. Most flops sit behind the 13 clock gates, so only seven
leaf buffers are ungated, all in the west half, and the twins ended up to
66 um from their register files. The long wire and the 50 fF of the two
clock pins made the register files the latest sinks of the tree.

::

   cts: u_way1_count_max.u_macro on clknet_3_2__f_clk_core, 66.0 um from leaf clkbuf_leaf_7_clk_core
          380.3 network latency u_way1_sum.u_macro/rclk
   [INFO RSZ-0046] Found 2190 endpoints with hold violations.
           0 |  -115.400 | -14640.295 | u_way0_count_max.u_macro/waddr_in[0]
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1533 buffers

Fix
---

The register files now share one branch: a BUFx16f at each one's clock pins
and a BUFx12f that drives the six. The branch buffer is tried beside the
driver of every ungated net of the tree, and the script keeps the net that
clocks the register files nearest 25 ps ahead of the flops' mean arrival at
SS. Clocking them early spares hold buffers at their inputs, which need
50 ps of hold, and costs the write paths as much. A BUFx6f at the pins gave
134 ps of slew into the 50 fF, hence the larger cell.

The branch points are coarse. With the tree that the builder now makes on
its own settings, the nearest one clocks the register files at 191 ps
against a target of 172 ps, about 6 ps ahead of the flops, and the write
paths keep their slack (86 ps of setup after routing).

A hold margin of 15 ps padded 1,757 endpoints at FF, most of them scan
inputs in the spill queue with 0 to 15 ps of slack, and hit the buffer limit
again (1,568). With 10 ps the repair stays inside the limit.

.. list-table::
   :header-rows: 1

   * - run
     - register files at SS
     - flops' mean at SS
     - hold buffers
     - setup WNS
     - hold WNS
   * - twin of nearest leaf
     - 380 ps
     - 211 ps
     - 1,533 (limit)
     - 1 ps
     - -21 ps
   * - branch, margin 15 ps
     - 175 ps
     - 228 ps
     - 1,568 (limit)
     - 67 ps
     - 11 ps
   * - branch, margin 10 ps
     - 191 ps
     - 197 ps
     - 1,202
     - 51 ps
     - 9 ps

Figures are the CTS step's own estimates from placement, SS for setup and
both corners for hold. The tree itself has 145 buffers, 15 ps of skew and
45 ps of slew at SS. The published insertion delay is 198 ps at SS and
104 ps at FF (``6_cts.insertion``), and 195 ps and 102 ps on the routed
layout (``final.insertion``).

Not checked here: the register files' timing rests on their typical-only
view, so every figure through them is an estimate.

Closure pass: a shorter tree, fewer hold buffers
------------------------------------------------

The first tree took 201 ps at SS over the 79 x 54 um bank. Its clock path
ran through RVT buffers of four to six stages, and every gated branch passed
an ICGx1 driving a BUFx24. The tree is now built from LVT buffers (BUFx8 to
BUFx16f, a BUFx24 root) with sink clusters of 30 within 40 um and a skew aim
of 15 ps, and the RTL's ICGx1 gates are sized to ICGx5 before the tree. After
the tree, the scan chains are reordered by clock leaf (``flow/scan_reorder.tcl``,
record "Scan chains reordered by clock leaf"). Trials of the tree options
were run on copies of the placed bank; the table keeps the ones that
decided.

.. list-table::
   :header-rows: 1

   * - tree
     - mean insertion SS / FF
     - hold buffers after the tree
     - hold buffers at routing
     - setup / hold WNS (routed)
   * - stock options (first pass)
     - 201 / 105 ps
     - 1,322
     - 417
     - +69 / +10 ps
   * - LVT buffers, BUFx24 root
     - 173 / 100 ps
     - 845
     - -
     - -
   * - and ICGx5, clusters of 30 within 40 um
     - 162 / 96 ps
     - 472
     - 469
     - +106 / +8 ps
   * - and skew aim 15 ps (the routed skew at SS went from 26.6 to under
       25 ps by the project's clock figures)
     - 163 / 98 ps
     - 539
     - 469
     - +106 / +8 ps
   * - and the scan reorder (kept)
     - 163 / 98 ps
     - 281
     - 31
     - +90.5 / +10.1 ps

The kept tree passes the plan's clock figures at SS, TT and FF in both modes
(``make clock-metrics-bank``). The routed layout's figures come from the
finish step of the build at commit ``0de2738``.
