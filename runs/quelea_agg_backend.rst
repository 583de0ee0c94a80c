Top back end: scan, a tree balanced to the banks, routing and GDS
==================================================================

The placed top was taken through scan, the clock tree, routing, fill and the
GDS merge three times. The first pass closed every corner of the flow's own
constraints and went to a whole sign-off run, which found three faults of the
flow (see the sign-off record). The second pass mends them. The third runs
from the floorplan again with the constraints that number the top's scan
chains 16 to 31, and is the layout described here. All passes read the
bank's published views and GDS as they stood, and the bank was rebuilt
between the first two.

Stages now run floorplan, power grid, scan, placement, clock tree, routing
and finish, each from the database of the one before.

Scan
----

The 17,075 DFFHQN flops are swapped for SDFH flops of the same size after the
power grid, and a plain global placement gives their places for stitching.
The four reset synchronizer flops stay out. Each data synchronizer's second
stage is stitched right after its first, so that a first stage feeds only the
next flop and no chain ends on one. ``scan_en`` gets its buffer tree from
placement's repair.

::

   scan: 17075 flops swapped
   scan: 12 synchronizers kept in stage order
   scan: chain 16 holds 1125 flops
   scan: chain 28 holds 1131 flops
   scan: chain 30 holds 1111 flops
   scan: chain 31 holds 208 flops

``make check-chains-top`` on the placed DEF passes all seven checks: 32
chains from their own scan input to their own scan output, 16 of them
straight through a bank, the longest 1,131 flops, one clock each, 17,172
scan flops and clock gates on ``scan_en``, the four reset synchronizer flops
the only ones outside, and no chain ending on any of the 12 first stages.
No lockup latch was needed, since no chain leaves its tree.

Clock tree
----------

Each bank's clock pin is a sink whose view gives the delay of the bank's own
tree (``max_clock_tree_path``, about 205 ps at SS and 110 ps at FF at the
slews here). The tree builder takes that delay into its balance, so it
reaches the bank pins about 210 ps ahead of the top's registers. That puts
the top's mean insertion at 421 ps at SS, because the trunk to the banks
already takes about 245 ps before a bank's own tree starts.

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted)
     - SS
     - FF
   * - top registers, clk_core, late or early arrival
     - 433 to 477 ps, mean 454
     - 206 to 227 ps, mean 213
   * - bank clock pins
     - 240 to 247 ps
     - 116 to 119 ps
   * - bank pin plus the view's internal delay
     - about 445 to 452 ps
     - about 206 to 209 ps
   * - clk_noc registers
     - 173 to 177 ps
     - 73 to 78 ps
   * - port registers, largest distance from the mean
     - 9.4 ps
     - 5.0 ps

The banks' registers therefore sit up to 10 ps ahead of the top's mean,
which is on the safe side for hold into the banks. The worst top-to-bank
hold is 36.5 ps at FF and 81.7 ps at SS (a scan input port into its bank),
and every landing register into its bank has more. The tree has 1,245
buffers on ``clk_core`` and 25 on ``clk_noc``, and the slew at the registers
is 50 ps at SS. (The second pass read 453 ps of mean insertion, with the bank
pins at 255 to 265 ps.)

The large insertion costs hold buffers. Neighbours in a scan chain often sit
on branches that part high in the tree, where 5% derate on 450 ps is about
45 ps. Hold repair added 5,890 buffers after the tree and 4,828 more on the
global routes, most of them on scan inputs padded up to the 10 ps margin.

Routing
-------

Global routing has no overflow on M2 to M7 (tightest gcell at 118%, 1.9% of
the die above 100%). Repair on the global routes found 189 setup ends, the
worst -26.7 ps at the output register's scan enables, and closed them. The
detailed router left no violation, in 53 s.

Results
-------

The figures are the finish step's, from extracted wires, with the flow's
constraints for functional mode (test inputs free) and the shift mode's
constraints timed beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
     - third pass
   * - setup WNS, func, SS
     - 36.2 ps
     - 52.7 ps
     - 33.7 ps
   * - hold WNS, func, FF
     - 9.3 ps (SS and FF together)
     - 5.1 ps
     - 7.4 ps
   * - hold WNS, shift, SS and FF
     - not timed in the flow
     - 11.2 ps and 5.1 ps
     - 21.3 ps and 7.4 ps
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - global route overflow
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - standard cells, without fill and taps
     - 84,820
     - 87,892
     - 87,182
   * - hold buffers
     - about 5,400
     - 10,978
     - 10,834
   * - utilization (cells, taps and banks over the core)
     - 67.4%
     - 67.9%
     - 67.8%
   * - top mean insertion, SS and FF
     - 410 and 223 ps
     - 453 and 242 ps
     - 421 and 230 ps

Placement's timing-driven repair alone adds about 18,000 buffers, mostly for
slew on the long spine nets, so the top ends with 87,182 cells against
52,553 from synthesis.

Open
----

The hold margin of 10 ps at routing costs about 4,800 buffers for a worst
hold of -2 ps before repair. A smaller margin was not tried. The insertion
delay could come down if the bank pins were fed by a faster trunk, which was
not tried either.

Closure pass
------------

The top was rebuilt on the allocator's base revision (register select), the
rebuilt bank (ten wide M6 straps a net, band 22.13 um, LVT tree) and the new
supply grid. The changes to the back end, each tried on copies of the
databases first:

- The tree uses LVT BUFx12f and BUFx16f with a BUFx24 root, and the RTL's
  ICGx1 gates are sized to ICGx5 before it is built. With BUFx8 in the list
  the builder used it for most trunk stages (mean 427 ps at SS in the build
  of 08:46); without it 370 ps.
- The scan chains are reordered by clock leaf right after the tree
  (``flow/scan_reorder.tcl``): 12,711 leaf changes between chain
  neighbours fell to 1,675.
- Nets that span 50 um or more after the first placement run on M4 to M7
  with a repeater at least every 100 um. The routing step chooses them again
  from the spans after the tree and repair (2,237 nets). Held to M5 to M7,
  or to M4 to M7 from the first placement on, the detailed router's first
  pass left 414,000 and 118,000 to 191,000 faults.
- The allocator's priority register keeps 6 free sites on each side for
  ECO 1 through every legal placement.

.. list-table::
   :header-rows: 1

   * - figure (finish step, extracted)
     - third pass
     - closure pass
   * - mean insertion clk_core, SS / FF
     - 421 / 230 ps
     - 369.6 / 236.8 ps
   * - mean insertion clk_noc, SS / FF
     - 160 / 81 ps
     - 128.6 / 77.2 ps
   * - hold buffers after the tree / at routing
     - 5,890 / 4,828 (10,834 in the layout)
     - 248 / 1,163 (1,411)
   * - repeaters from repair_design at placement
     - not planned
     - 3,840 in 2,367 nets, then 920 timing buffers
   * - router violations
     - 0
     - 0
   * - utilization
     - 67.8%
     - 66.9%
   * - clock skew at SS with the banks' leaves (own figures)
     - 63.4 ps
     - 75.4 ps, against 75 in the plan

The finish step's own report shows setup -9.9 ps at two synchronizer first
stages in the NoC FIFO. Both paths start at ``scan_mode``, which the flow's
constraints leave free and every sign-off mode holds by case analysis, so
they are not paths of the design; the hold buffers that shift-mode repair
put on them made them long. The skew figure is set by bank 2's earliest
leaf, its register files, which the bank clocks about 25 ps ahead of its
flops on purpose, against the latest lane FIFO flop; the top's own flops
span 31 ps. It stays open at 0.4 ps over the plan.

One trial after the release build rebuilt the top's tree with
``clock_tree_synthesis -balance_levels`` on a copy of the released placement
(8 threads, scratch folder, not committed). It changed nothing: the tree
builder reports that branches behind clock gates are always balanced against
the rest, and the tree came out identical (same ``6_cts.def``, mean
insertion 385.7 ps at SS before routing, 1,225 tree buffers). Its log also
says that it keeps back 48 ps for what cells, legalization and routing may
add to a tree with skew on purpose (the banks' register files), which uses
up the 25 ps limit, and that a limit of about 58 ps would leave room. That
points at the limit that the top's tree is built to, not at the tree
builder's options, as the next thing to try. No other change of the tree was tried, since any would re-lay
the top and redo both top sign-offs.

The build of this pass ran at ``THREADS=8`` for the top. A make call at
another thread count later rebuilt the top's floorplan to placement stages
in ``build/`` (the stamps hold the command line, CPU list included); the
final files of 09:06 were not touched, and synthesis was checked to give the
identical netlist at either count.

Bank leaves centred on the top's registers
------------------------------------------

The closure pass left the top's ``clk_core`` skew with the banks' leaves at
75.4 ps at SS, against 75 ps in the plan. Leaf by leaf on the released
layout (one session at SS, extracted), the earliest leaf was bank 2's
register files at 313.5 ps and the latest a lane FIFO flop at 388.9 ps. The
top's own flops ran from 357.8 to 388.9 ps around a mean of 369.6 ps, while
each bank's leaves ran from its pin plus 121 ps (the register files) to its
pin plus 173 ps (its latest flop), a 52 ps span. The tree builder had put
every bank pin where the bank's latest leaf met the top's mean, so the whole
span of the register files hung below the top's registers. The bank pins
themselves spread over 10 ps (banks 2, 3, 6 and 7 early), and routing added
about 8 ps to the gated lane FIFO branches over the builder's estimate.

The bank's interface had room to move its clock. On the released layout the
paths out of the banks had 164 ps of setup slack at SS and those into them
216 ps, and hold into the banks was 59.5 ps at FF at the least. We therefore
left the tree as built and put a delay stage at each bank's clock pin right
after it (``flow/top_cts.tcl``, "bank leaves"): one or two buffers per pin,
each sized from every buffer of the kit that is allowed, so that the middle
of the bank's leaves falls on the mean of the top's registers, with the
view's tree delays taken at the pin's slew (``flow/bank_tree.tcl``, now
shared with the clock figures' script). The stage's cells are kept from
later repairs. The tree and the stages are otherwise those of the closure
pass, at 8 threads from the same placement.

The step measures late arrivals at SS with the derates set to 1, because
the layout steps load both corners and the early arrivals are then the fast
corner's. These run a few ps behind the midway arrivals of the clock
figures, so each bank's middle lands about 5 to 8 ps after the top's mean,
which the top's registers leave room for.

.. list-table::
   :header-rows: 1

   * - figure (finish step, extracted)
     - closure pass
     - bank leaves centred
   * - mean insertion ``clk_core``, SS / FF
     - 369.6 / 236.8 ps
     - 370.1 / 237.4 ps
   * - skew with the banks' leaves, SS / FF
     - 75.4 / 53.7 ps
     - 61.0 / 41.9 ps
   * - earliest and latest leaf at SS
     - 313.5 (bank 2's register files), 388.9 ps (lane 5's FIFO)
     - 345.9 (bank 3's register files), 406.9 ps (bank 5's latest flop)
   * - top's own flops at SS, span
     - 357.8 to 388.9 ps, 31.1 ps
     - 358.3 to 389.8 ps, 31.5 ps
   * - top's own flops at FF, span
     - 228.3 to 254.0 ps, 25.7 ps
     - 228.6 to 256.8 ps, 28.2 ps
   * - bank pins at SS, midway
     - 193.3 to 203.4 ps
     - 232.3 to 239.8 ps
   * - worst clock slew at SS (limit 50 ps)
     - 45.2 ps
     - 49.2 ps, the same flop
   * - tree buffers, delay stages
     - 1,225, none
     - 1,225, 14 cells on 8 pins
   * - hold buffers after the tree / at routing
     - 248 / 1,163
     - 262 / 522
   * - finish step's worst setup / hold, own constraints
     - -9.9 / +5.5 ps
     - +42.8 / +8.7 ps

The skew is now the banks' own span plus the spread of the bank pins, which
was 1.4 ps at the tree step and 7.5 ps after routing. The top's own flops
still span 31.5 ps at SS after routing, more than the builder's aim of
25 ps, because the gated lane FIFO branches come out later than the tree
step estimates. Each of them stays within 19.7 ps of the mean, and all of
them sit inside the banks' span, so they no longer set the skew. The setup
figure of the closure pass was a path from ``scan_mode``, which every
sign-off mode holds by case analysis (see above); it no longer shows.

Three other changes were tried on copies of the released placement first,
each through the tree step and judged on its leaves before routing; the
tool's own messages are quoted in the tools' notes (``tools/README.rst``,
"Clock tree trials"):

- The builder's skew limit at 58 ps, as its log proposed: 756 tree buffers
  instead of 1,203 and 32 ps less insertion, but the top's own flops spread
  over 32 ps already before routing and the banks' latest leaves came 15 ps
  after the top's mean. Not taken.
- The bank pins' offset given to the tree builder as a latency on each pin:
  the builder then moved the whole tree 43 ps later and left the bank pins
  15 ps apart, for 67.6 ps of skew before routing against 61.2 ps of the
  closure pass. Not taken.
- Clock wires estimated with the resistance of the layers that the routed
  leaves use (25.7 ohm/um on average against 19.3 on M5) gave a layout
  identical to the one above, since the builder prices clock wires by their
  routing layers. A repair of the routed tree in the layout tool changed 137
  clock cells for 0.3 ps of skew. Neither was kept.

The layout above was rebuilt from a clean checkout at ``06e0cbd`` with
``make signoff-layouts``, and its ``final.def`` is byte for byte that of the
trial. The rebuilt bank and the top's placement equal the release's.

The recorded whole run of this layout (clean clone at ``6d7ffc9``, layouts
of ``06e0cbd``) ended SIGNOFF PASS: setup +51.1 ps at SS (row input to the
intake, a port budget path), hold +9.2 ps, port registers within 11.4 ps of
their mean, 562.8 mW, IR drop 0.54%. ``make clock-metrics-top`` passed with
0 figures outside the plan, and flat timing of the base revision gave SS
setup +41.0 ps and FF hold +8.7 ps, against +23.7 and +5.5 ps before.
