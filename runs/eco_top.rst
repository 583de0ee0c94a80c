Top ECO: alternating allocator priority
=======================================

The allocator ECO could not be made within the specification's 250 added
cells on the routed base top (``final.odb`` of 23:52), and the one layout run
that was made did not route. The patched RTL passes the testbench, and the
revision's top is not signed off.

Patch and testbench
-------------------

``eco/alloc_alternate.patch`` adds the toggle flop ``descending`` (0 after
reset) and has each stage find its winners for both orders, with
``lane_beats`` returning ``(other < lane) != descending``, and pick one set by
the flop. Written this way, synthesis of the patched top gives 52,564 cells
against 52,553 for the base, 11 more. The form that folds the flop into
``lane_beats`` alone gave 53,050 (497 more). The testbench passes on the
patched RTL (``signoff run signoff/quelea_agg_eco.toml --only
lock,design,bench``): 16 of 16 items, sustained 62.4% of peak, peak 100%. No
testbench check of starvation under skewed keys was added.

Why the cones are large
-----------------------

A layout ECO copies the changed logic up to nets that the routed top already
has. ``eco/match.py`` simulates both netlists on the same random register
values and pairs nets with equal values. The routed top holds the first
stage's eight winners and the second stage's winners of lanes 3, 4 and 7
only. It holds no net for a pairwise contest, a blocked vector or a bank
request, because synthesis folded the fixed priority into sums of products
of the FIFO heads' registers. The descending order must therefore be built
again from registers, and the five missing winners pass their role on to the
FIFO pop and bank mask logic that they feed.

.. list-table::
   :header-rows: 1

   * - attempt
     - gates to copy
   * - flop folded into ``lane_beats``, cut at the first routed net past it
     - 658
   * - the same, with the blocked vectors kept as targets
     - 779
   * - both orders and a select, winners as targets
     - 700 (141 for the first stage, 559 for the second)
   * - the same, with every register input checked after the cut
     - 1,877 (596 register inputs)

Layout run
----------

``make eco-top`` with the third form copied 629 gates and removed 261 of the
base, and with its repair buffers it added 711 cells. The second stage's logic lengthens the
path from the lane FIFOs' heads to their clock gate enables, and the new
cells crowd the crossbar, where the base top is already at its densest.

::

   0 | -282.058 | -18510.2 | 151 | g_lane\[0\].u_fifo.g_entry\[5\].u_gate.u_icg/ENA
   [INFO GRT-0752] Incremental routing of 1340 nets left an overflow of 708.
   Violations left: 1860 Short on M2, 1342 Lef58EolKeepOut on M4, 1318 Short on M4, ...
     514 at ( 68.94 113.14 ) - ( 70.62 115.24 ): more nets than tracks
   [ERROR RCX-0577] 1777 faults of the layout; no parasitics are kept.

The netlist that this run wrote was not equal to the patched RTL. First a
cut's own net stood as a border, so a buffer drove the cut from itself (a
loop that eqcheck rejected), and ``match.py`` now skips cut nets as borders.
A second check, by simulation, found 583 register inputs that still differ:
the routed top repeats the old winners' function beside the cut nets, mostly
in the selects of ``lane_key``, ``lane_measure`` and ``lane_index``.
``match.py`` now checks every register input of the routed netlist with the
cuts driven and hands each one that differs its own cone, which is the last
row of the table above.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base
     - ECO run
   * - cells added
     - 250
     -
     - 711
   * - setup WNS at SS (placement estimate)
     - 0
     - +36.2 ps (routed)
     - -262 ps
   * - detailed route violations
     - 0
     - 0
     - 17,226
   * - equivalence with the patched RTL
     -
     -
     - not equal

Open
----

The ECO needs about 140 cells for the first stage alone, and the second
stage cannot be joined at its winners in five lanes. A top whose allocator
keeps its contest or blocked vectors as nets (a keep in the base RTL) would
let the ECO join there. Until the base changes, the ECO revision's top is
not made, ``signoff/quelea_agg_eco.toml`` has passed lock, design and bench
only, and the ECO bank has not been signed off inside a top.
