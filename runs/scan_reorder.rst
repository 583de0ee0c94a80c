Top clock tree: scan chains reordered by clock leaf
===================================================

The top's chains are stitched by location after the trial placement of the
scan step, long before the clock tree exists. The tree builder then clusters
the 16,877 ``clk_core`` sinks into 988 leaves by its own rules, so most scan
neighbours end up on different leaves, and many on branches that part three
to six levels above the flop. With about 450 ps of insertion at SS and 5%
derate on the unshared part of both clock paths, such a neighbour pair loses
up to some 45 ps of hold, and every scan input between them gets padded. On
the placed layout of the third back-end pass, hold repair after the tree put
5,890 buffers in, and repair on the global routes 4,828 more. Of the 10,834
hold buffers in the routed layout, 9,936 sit in front of a scan input.

Fix
---

``flow/scan_reorder.tcl`` is sourced by the clock tree step right after the
tree is built. For every chain it traces the scan path from its ``scan_in``
port and splits it at the banks' scan pins, so a chain that passes a bank
keeps its bank in place and only the level's own flops move. Between two
fixed points the flops are put in tree order. The flops of one leaf follow
each other, the leaves under one buffer follow each other, and at each
branch the chain goes on to the subtree with the flop nearest to its last
one. Within a leaf the order is a nearest-neighbour path, shortened by
reversals. A synchronizer's second stage stays right behind its first stage,
as the scan step left it, and the script stops if a segment would end on a
first stage, hold two clocks or hold a flop that the settings exclude. The
new first flop takes the old first flop's input net, and the port buffer at
``scan_out`` is rewired to the new last flop, so the ports, lengths and
inversions of the chains are unchanged. Repeaters that only fed a scan input
are removed (60 at the top). Each chain is traced again afterwards and must
give the new order. The order is written to ``6_cts.chains`` in the format
of ``4_scan.chains``, with a header line. Nothing in the flow reads either
file, and the chain checks trace the DEF.

::

   scan reorder: chain 16, 1125 flops, leaf changes 910 to 120, scan wire 2700 to 4284 um, 1 repeaters removed
   scan reorder: chain 28, 1131 flops, leaf changes 894 to 73, scan wire 1492 to 3190 um, 0 repeaters removed
   scan reorder: chain 31, 208 flops, leaf changes 55 to 16, scan wire 503 to 350 um, 2 repeaters removed
   scan reorder: leaf changes 12864 to 1746, scan wire 40154 to 61304 um, 60 repeaters removed

Of the 1,746 remaining leaf changes, 1,143 are between sibling leaves. Before
the reorder, 11,889 of the 12,864 changes parted three or more levels above
the flop.

Runs
----

Both runs start from the same ``5_place.odb`` and bank views of the third
pass. Each runs the clock tree step as committed, once without and once with
the new source line, with hold reports added before repair. Each result then
went through the routing step unchanged. Every run used four threads on the
same four cores. Hold figures before repair are taken right after the
tree, from the estimate on placement, and the wall times include the added
reports. "Flop to flop" leaves out the first flop of each chain, whose
input comes from its ``scan_in`` port.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location
     - reordered
   * - scan neighbours on different leaves
     - 12,864
     - 1,746
   * - scan wire (sum of neighbour distances)
     - 40.2 mm
     - 61.3 mm
   * - scan inputs under 10 ps of hold at FF, after the tree
     - 5,471
     - 131
   * - worst hold at FF before repair, functional mode
     - -47.1 ps (port to first flop of chain 16)
     - -44.7 ps (the same)
   * - worst hold at FF before repair, shift mode
     - -152.7 ps (``u_read_handshake_sync`` first stage)
     - -152.5 ps (the same)
   * - worst scan hold at FF before repair, flop to flop
     - -15.1 ps
     - -6.0 ps
   * - hold buffers after the clock tree step
     - 5,906
     - 382
   * - hold buffers inserted on the global routes
     - 4,830
     - 1,890
   * - hold buffers in the routed layout
     - 10,834
     - 2,272
   * - of these before a scan input
     - 9,936
     - 355
   * - setup WNS after the clock tree step, SS
     - 16.3 ps
     - 7.2 ps
   * - standard cells after the clock tree step
     - 86,125
     - 81,135
   * - standard cells after routing
     - 94,049
     - 86,167
   * - routed wire
     - 697.3 mm
     - 726.3 mm
   * - router violations
     - 0
     - 0
   * - clock tree step, wall time
     - 157 s
     - 136 s (0.5 s of it reordering)
   * - routing step, wall time
     - 322 s
     - 198 s

Hold buffers in a layout are counted by their instance names in its DEF.
The routed layout without the reorder holds 98 more than its two repairs
reported inserting.

The worst hold before repair is the same in both runs because it is not
between scan neighbours. The functional one is the path from ``scan_in[16]``
to its first flop, and the shift one is a synchronizer's first stage, which
shift mode times from the other clock. Both are repaired as before.

The reorder costs scan wire. The leaves of a chain lie wider apart than
neighbours in a placement stripe, so the neighbour distances sum to 53% more
and the routed wire grows by 4%. Repair after the tree buffered 35 of the
longer scan nets (71 buffers), and setup repair finished with 7.2 ps of
slack at a synchronizer's first stage against 16.3 ps before, both above
zero. Global routing overflowed in neither run. The remaining hold buffers
sit mostly before data inputs (1,602, against 653 before). We think that
before the reorder some of those paths shared a hold buffer with the scan
input behind the same output, but this was not traced.

A second pair of runs used the tree step with low-threshold clock buffers
(``BUFx8`` to ``BUFx24``) and ``ICGx5`` clock gates, on the same placed
layout. That tree has 868 leaves and already halves the hold repair. The
reorder cuts the leaf changes from 12,857 to 1,590 there, and hold repair
after the tree from 2,930 to 545 buffers (16 and 7 of them during setup
repair). Setup WNS after the step is 44.8 ps without and 9.4 ps with the
reorder, and the standard cells number 83,038 and 81,683. These two layouts
were not routed.

Bank
----

A copy of the bank's clock tree step, with its own clock buffer list, was
run on the bank's ``5_place.odb`` with the same source line added after its
``clock_tree_synthesis``. The reorder cut the leaf changes of the two chains
from 1,879 to 149. The scan wire grew from 3.3 to 7.2 mm, and hold repair
went from 538 to 280 buffers. The bank's flow is not changed by this run.

Checks
------

The chain check passes on the DEF written right after the reorder, and on
the clock tree step's DEF: 32 chains from their own input to their own
output, 16 straight through a bank, the longest 1,131 flops, one clock
each, and no chain ending on one of the 12 first stages. Its list of
lengths, inversions and clocks is the same as for the run without the
reorder. Every chain in ``6_cts.chains`` holds the same flops as in
``4_scan.chains``. The bank's DEF passes the check too.

The script was run on the placed top with one fault put in each time. It
stopped with an error in all four cases: an unconnected scan input in chain
20, a chain 20 flop moved to ``clk_noc``, a scan exclusion that matches lane
FIFO flops, and a synchronizer pattern that matches every flop, so that a
segment ends on a first stage.

Not run
-------

The finish step, the scan shift simulation and sign-off were not run on the
reordered layout. The bank figures are from its clock tree step alone.
