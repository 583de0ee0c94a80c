Quelea-AGG plan
===============

Quelea-AGG groups a stream of rows by up to eight grouping sets. Each row
carries four 12-bit dimension codes and a 32-bit measure. For every active set
we mask the row's codes, tag the result with the set number and hash it to one
of eight banks. Each bank is a two-way table that keeps the 64-bit sum, the
count and the maximum of every group it holds. A group that finds both ways of
its index taken by other groups is not stored. It leaves at once as a partial
aggregate, and a flush sends the whole table out. Rows arrive on a 128-bit
stream at 900 MHz (``clk_core``), and results leave on a 256-bit stream at
750 MHz (``clk_noc``).

The ports, beat formats, hash matrix, credits and resets are specified in the
Quelea-AGG interface, and we refer to its sections by name instead of
repeating them. This document explains how the unit is built and where its
sizes and margins come from.

The unit has two levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - contains
   * - bank
     - ``agg_bank``
     - 8 times
     - six SRAMs, the read-modify-write pipeline, the spill queue, the flush
       sweep and the valid clear
   * - top
     - ``quelea_agg``
     - once
     - intake, hash lanes, allocator, crossbar, spine registers, spill
       chains, collector, output FIFO and output register

Pipeline
--------

Cycles are counted in ``clk_core`` from the edge at which a beat is accepted.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - intake (top)
     - the beat is captured in the intake register at the west edge
   * - 1
     - hash lanes (top)
     - every active set masks and tags the key and hashes it to a bank and an
       index, and the update is written into its lane FIFO
   * - 2
     - allocator (top)
     - at most one update is granted per bank, and equal keys aimed at one
       bank are merged
   * - 3
     - crossbar (top)
     - each bank's update is selected, merged measures are added, and the
       result goes into the launch register
   * - 4
     - spine (top)
     - the update crosses the spine into the landing register in front of
       its bank
   * - 5
     - bank B0
     - port register, SRAM read address
   * - 6
     - bank B1
     - key and accumulator words of both ways come out of the SRAMs, keys are
       compared, the way is chosen and in-flight writes are forwarded
   * - 7
     - bank B2
     - 64-bit add, count add and maximum, with the SRAM write at the end of
       the cycle

A conflict-free update is therefore in the table eight edges after its row was
accepted. The Quelea-AGG requirements ("Known risks") allow ten, and we keep the two spare cycles for a
stage that timing may still need.

As an example, take the row whose bits ``[47:0]`` are ``123456789abc`` while
set 5 has the mask ``3``. Lane hashing gives the tagged key ``5000000789abc``,
which goes to bank 6 at index 69 (the worked examples in the interface's
"Hash" section). With eight sets active the same row makes seven more updates
in cycle 1, one on each lane.

Hash lanes
----------

The lane count ``LANES`` sets the size of the top more than anything else. We
plan 8 lanes, and builds of 6 or 7 are accepted. Peak throughput is
min(1, LANES / S) rows a cycle for S active sets, because the intake takes one
row a beat.

The k-th active set of a row goes to lane (base + k) mod ``LANES``, and base
advances by S after every row. Rotating the base keeps the lanes evenly loaded
when fewer sets are active. With three sets, row 0 uses lanes 0 to 2, row 1
lanes 3 to 5 and row 2 lanes 6, 7 and 0. With more sets than lanes (a 6-lane
build at eight sets), the lanes take the next ``LANES`` updates in row order
across the row boundary, and the intake holds two rows for this. Peak then
stays at 6/8 of a row a cycle instead of falling to one row every two cycles.

Each lane has a FIFO of six updates (DR-2). A row is accepted only when every
lane that it needs has room for it and for every row already accepted but not
yet written into the FIFOs. This lets ``row_tready`` come from a flop. The
depth adds up as follows.

.. list-table::
   :header-rows: 1

   * - entries
     - needed for
   * - 2
     - the two oldest entries that the allocator looks at
   * - 2
     - the rows between acceptance and the FIFO (intake and hash stage)
   * - 1
     - the row accepted in the cycle in which the registered ``row_tready``
       catches up
   * - 1
     - one lost arbitration without dropping ``row_tready``

Five entries keep peak at one row a cycle. Four would lower it to
0.8 rows a cycle, and the sixth raises the sustained rate under bank
conflicts.

Allocator
---------

Each bank takes one update a cycle. The allocator looks at the two oldest
entries of every lane in two stages. First each lane's oldest entry competes
for its bank, and the lowest lane wins. Then each lane whose oldest entry lost
may send its second entry to a bank that nobody took, as long as that bank
differs from the one its oldest entry wants. A lane sends at most one entry a
cycle, so the crossbar has eight inputs.

Oldest entries that aim at the same bank with the same tagged key merge into
one update, which carries the sum of their measures, the number of rows merged
and their maximum. With one active set all eight lanes can merge into one
bank. Other losers stay in their FIFO and ask again in the next cycle.

For example, suppose the oldest entries of lanes 0 and 3 carry the same key
for bank 6, and lane 5's oldest entry carries another key for bank 6. Lanes 0
and 3 merge and take bank 6. Lane 5 loses, and if its second entry aims at
bank 2 and no lane took bank 2, that entry goes instead.

Updates of one key can overtake each other across lanes. The order in which a
key's updates are applied is free, as the interface's "Table and aggregation"
section states.

A queueing estimate for eight sets, uniform banks and six-entry FIFOs gives
0.56 to 0.59 rows a cycle with the two-entry look, against about 0.48 if only
the oldest entry could compete. The testbench's workload run measures the
real figure.

Both stages derive their order from one priority function, so reversing the
priority (the first ECO) only swaps an input. We expect that patch to stay
under 200 cells and count it at the first synthesis.

Priority select
~~~~~~~~~~~~~~~

The first attempt at the priority ECO on the routed top needed some 700
copied gates, because synthesis had folded the fixed order into logic fed
straight from the lane FIFOs' registers. The base allocator therefore carries
the ECO's logic already. Each stage finds its winners for the ascending order
(the lowest lane wins) and for the descending order, and one register,
``u_allocator.descending``, selects between the two sets. In the base revision
that register loads 0 in every cycle, so the select is 0 from the first clock
edge on and every winner is the ascending one. The base function is therefore
that of the RTL frozen at b27e86c, and ``make equiv-alloc-base`` proves the
synthesized top equal to both the present and the frozen RTL (the latter
after the register has settled).

A constant written in the RTL would not serve, because synthesis would fold
it and drop the descending logic. A tie cell would keep the logic, but static
timing then takes the select for a constant and times none of the descending
paths, so the base would say nothing of the ECO's timing. The register is
kept by synthesis like every register of the RTL, its output is timed as any
other, and it is already a scan flop on a clock leaf. The ECO then changes
only the logic at its input, to the inverse of its output while the core
domain is out of reset, and adds no flop.

A tie-low form cost 701 cells at synthesis (53,254 against 52,553 for the
frozen RTL). The register form's count is in runs/alloc_base.rst.

Crossbar and update buses
-------------------------

The allocator and the crossbar sit together at the west end of the spine. The
crossbar is laid out bit-sliced, because the eight lane outputs (about
1,040 wires) cross every output slice. Each output has a masked eight-input
sum for merged measures.

Each bank has its own update bus of 130 wires, which is the valid bit, the
51-bit tagged key, the 7-bit index, the 35-bit merged sum, the 4-bit merge
count and the 32-bit maximum. A merged sum of eight 32-bit measures needs
35 bits.

Update ports use credits instead of a ready signal, because the path back to
the allocator is several registers long. The allocator holds eight credits
per bank. A credit comes back once its update is written without a spill, or
once the update's partial has left the bank. The round trip is about seven
cycles. The grant is made in cycle 2, the bank knows the outcome in B2
(cycle 7), and the credit leaves the bank's output register, crosses the
landing stage and the spine wire back, and is counted again from cycle 9.
Seven credits would keep a bank busy every cycle, and the eighth covers the
cycle in which two credits fall due at once. In that case the bank counts
what it owes and returns at most one a cycle (DR-1). The bank's spill queue
also holds eight beats, so every update in flight can spill.

Bank
----

Each bank has two ways. A way has a key SRAM (48-bit masked key, 3-bit set
and a valid bit) and two accumulator SRAMs (the 64-bit sum, and the 32-bit
count with the 32-bit maximum). Every SRAM is the platform's two-port register
file ``fakeregfile_128x64``, reached only through a wrapper, with both clock
pins on ``clk_core``.

A hit accumulates into its way. A miss inserts into the first free way, and a
miss with both ways taken goes to the spill queue as a partial. The SRAMs read
and write in the same cycle, and a read at the edge of a write to the same
address returns the old word. B1 and B2 therefore forward from the last two
writes. The update written in the cycle before is the one-cycle loop through
the 64-bit adder and its forwarding select, and the update written at the same
edge as the read comes from a history register. Key and valid bits are
forwarded the same way, so two new keys on one index in consecutive cycles
take different ways.

After reset the bank clears the valid bits with 128 writes before it reports
idle on ``ctl_idle``.

Spill and drain
---------------

Each bank's spill port joins the spill chain of its bank row. A chain stage
sits in the spine in front of every bank. It takes alternately from upstream
and from its own bank, and it tags its bank's beats with its position. The two
chains meet at the east end of the spine in a collector, which adds the chain
bit, so every beat carries its bank number (DR-5).

The spill port also uses credits (DR-7). The chain stage has a four-entry
input buffer for its bank, and the bank holds four credits. A beat leaves the
bank's output register, is written into the buffer one cycle later, can be
forwarded the cycle after, and the credit is back in the bank's port register
about four cycles after the beat left. Because the stage also serves upstream,
a bank gets at most one beat every other cycle under load, and four credits
are twice what that rate needs.

The collector writes an asynchronous FIFO of eight words with Gray pointers
and two-flop synchronizers behind a wrapper. Its read side drives the
registered output stream. Eight words cover the pointer round trip at the
full drain rate.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - reader sees a new word (pointer register, two flops and phase)
     - 1 core + 3 NoC cycles, about 5.1 ns
   * - writer sees a freed word (pointer register, two flops and phase)
     - 1 NoC + 3 core cycles, about 4.7 ns
   * - words drained meanwhile at one per NoC cycle
     - 0.75 words/ns x 9.8 ns, about 7.4 words

The drain takes one beat per NoC cycle, which is 0.83 beats per core cycle. It
sets the pace of a flush, not the chains. A full table of 2,048 entries and
eight trailers takes 2,056 NoC cycles, about 2.7 us.

Flush and configuration
-----------------------

A configuration beat is captured like a row and held in the intake register
with ``row_tready`` low until the pipeline is empty. Empty means the lanes are
empty, every bank's credits are home (so every update is written or has left
as a partial), and the spill chains and the collector are empty (DR-3). The
top then pulses ``ctl_flush``. Each bank sweeps both ways of its 128 indexes,
sends every valid entry and clears it, and ends with a trailer. The trailer's
flag field sits on a bit that carries sum data in other beats, so synthesis
keeps its path for the overflow ECO (DR-11). A beat that changes the masks or
the number of active sets flushes first, because entries are tagged only with
their set number (DR-4). Rows resume after the last trailer has entered the
FIFO.

The 32-bit count of a key wraps after 2\ :sup:`32` updates. A row updates a
tagged key at most once, so at one row a cycle the wrap comes after
2\ :sup:`32` / 900 MHz = 4.8 s. The interface asks for a flush at least every
4 s, which leaves about 16% margin (DR-10). The sum cannot wrap first, because
2\ :sup:`32` updates of at most 2\ :sup:`32` - 1 each stay below
2\ :sup:`64`.

Throughput workload
-------------------

Peak is one row a cycle at eight sets, when a row's eight updates go to eight
different banks. The sustained target is half of peak on uniformly hashed
keys. Those keys must be resident in the table. Otherwise nearly every update
spills, and at half of peak with eight sets that would be four spill beats a
cycle against the drain's 0.83.

The workload is therefore eight sets of 64 keys each, 512 keys in the
2,048 entries. The keys fall into 1,024 bank and index pairs of two ways, so a
pair holds on average 0.5 keys (Poisson, mean 0.5). A key stays out of the
table when it is the third or later key of its pair.

.. list-table::
   :header-rows: 1

   * - keys in a pair (n)
     - probability
     - keys left out (n - 2)
   * - 3
     - 0.0126
     - 1
   * - 4
     - 0.0016
     - 2
   * - 5 or more
     - 0.0002
     - 3 or more

That is 0.0163 keys left out per pair, or 0.0163 / 0.5 = 3.3% of the keys.
With updates spread evenly over the keys, about 3% of updates spill. At half
of peak this is 0.5 x 8 x 0.033 = 0.13 spill beats a core cycle, well inside
the drain.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional mode
     - period, shift mode
     - drives
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything but the output side
   * - ``clk_noc``
     - 1.333 ns (750 MHz)
     - 10 ns
     - FIFO read side and output register

The two clocks are asynchronous. They meet only in the output FIFO and in the
reset handshake, both through two-flop synchronizers. In shift mode both
clocks run from their own ports and keep their names.

Each clock has its own active-low reset. It asserts asynchronously and is
released through a two-flop synchronizer, which uses the kit's
asynchronous-reset flop because the kit has no scan flop with a reset. Every
other flop has a synchronous reset. The banks get the synchronized core reset
through a register pipeline in the spine. What each reset clears, the FIFO
handshake and what is lost are specified in the interface's "Resets" section.

Each reset must last 16 cycles of both clocks. The longest thing it has to
cover is the FIFO handshake.

.. list-table::
   :header-rows: 1

   * - what the reset must clear
     - cycles
   * - the side that is reset tells the other side (two flops and phase)
     - 3 of the other clock
   * - the other side blocks its port and answers (two flops and phase)
     - 3 of the reset clock
   * - both pointers are cleared
     - 1 of the reset clock
   * - the spine's reset pipeline reaches the bank registers (in parallel)
     - 4 of ``clk_core``

For a core reset this is 3 NoC and 4 core cycles, about 8.4 ns, and for a NoC
reset 3 core and 4 NoC cycles, about 8.7 ns. Sixteen cycles of each clock
(at least 21.3 ns, set by ``clk_noc``) is more than twice either. The valid
clear of 128 writes runs after the reset has ended and is not part of it.

Clock trees
~~~~~~~~~~~

The top's tree builder aims at 25 ps of skew and 50 ps of slew at SS. A slew
of 50 ps at SS stays under the kit's 60 ps at TT, where sign-off measures it,
so we hold every clock pin to 50 ps at every corner. The clock pins are those
of the flops, clock gates, register files and banks. A skew of 25 ps over a
level's flops keeps each of them within 25 ps of the mean arrival, well
inside the 5% of the period that sign-off allows a port register. On the
global routes, the route step gives a leaf that reads over 45 ps at SS the
next larger clock buffer, up to BUFx24, and splits a leaf that the largest
buffer can't bring under that aim between its buffer and a copy of it at the
same depth.

At the top, each bank also counts for skew with its earliest and its latest
leaf, which are the arrival at its clock pin plus the least and the greatest
tree delay of its view. The view spans the register files, clocked 25 ps
ahead of the bank's flops, and the flops' own 25 ps, about 50 ps in all. With
the top's own 25 ps the top's ``clk_core`` skew may reach 75 ps.

The tree builder reaches a bank pin so that the bank's latest leaf meets the
top's registers, which puts the register files about 50 ps below them. Right
after the tree is built, each bank pin therefore gets a delay stage of one or
two buffers, sized so that the middle of the bank's leaves falls on the mean
of the top's registers. The skew with the banks' leaves then comes to the
view's own 50 ps plus the spread of the bank pins, as long as the top's
registers stay inside the banks' span. The bank's interface paths have over
100 ps of setup slack either way, so the later bank clock costs no repair.

The bank's tree was planned at about 220 ps at SS and 110 ps at FF, and these
stay its limits, because a slower bank pushes the top's trunk up with it, and
with the trunk the hold buffers that its derate costs. The kit's buffers take
about 0.69 of their SS delay at TT (the bank's sign-off measured 134 against
193 ps), so the bank gets 150 ps there. The top's registers sit a trunk plus
the bank's insertion away from the clock port, within the top's 25 ps of the
banks' leaves. The trunk to the farthest bank took about 245 ps at SS and
120 ps at FF in the top's back end, so ``clk_core`` may reach
220 + 245 + 25 = 490 ps at SS and 255 ps at FF. ``clk_noc`` meets no bank.
Its 210 registers and one clock gate sit at the east edge beside its port,
behind about three levels of buffers of up to 60 ps each at SS and 30 ps at
FF, so it may reach 200 ps at SS and 100 ps at FF.

Utilization counts cells, taps and macros over the core, as sign-off does. A
routed level can't fall below its synthesized cells and macros, which take
66.5% of the bank's core and 61.2% of the top's. We let standard cells fill
at most two thirds of the core beside the macros. That leaves a third of the
rows for fill, the ECOs' cells and the router's detours, and gives 80.7% for
the bank and 83.0% for the top.

Arrivals are taken midway between early and late, so the 5% derates cancel.
Each corner and mode is timed in a session of its own on the final layout
with its extracted parasitics. ``flow/clock_plan.toml`` holds the limits, and
``make clock-metrics-bank`` and ``make clock-metrics-top`` hold the routed
levels to them.

.. list-table::
   :header-rows: 1

   * - level and clock
     - corner
     - mean insertion
     - skew
     - slew
   * - bank ``clk_core``
     - SS, TT, FF
     - at most 220, 150, 110 ps
     - at most 25 ps
     - at most 50 ps
   * - top ``clk_core``
     - SS, FF
     - at most 490, 255 ps
     - at most 75 ps, with the banks' leaves
     - at most 50 ps
   * - top ``clk_noc``
     - SS, FF
     - at most 200, 100 ps
     - at most 25 ps
     - at most 50 ps

Every SDC derates cells and wires by 5% early and late, and both the layout
steps' timer and sign-off's OpenSTA sessions take that derate back off the
part of the tree that the launch and capture clocks share, since neither
the flow nor sign-off changes OpenSTA's default (``sta_crpr_enabled`` on, in
``same_pin`` mode). At the top a bank is a timing view, so this credit stops
at the bank's clock pin, and the part of the bank's tree inside its
clock-to-output arcs keeps its derate, while flat timing across the hierarchy
gives the credit down to the bank's registers. The clock latency report of
the layout steps leaves the removal out, so the skew that it prints reads
wider than the path checks.

Scan and clock gating
---------------------

The unit has full scan with 32 chains, each within one clock domain and at
most 2,000 flops long. Each bank has two chains, the top has fifteen
``clk_core`` chains and one ``clk_noc`` chain (see the interface's "Ports"
section for their numbering). ``scan_mode`` bypasses the reset synchronizers,
whose flops are the only ones outside the chains. No chain ends at the first
stage of a data synchronizer.

Clock gates are the kit's integrated clock gate behind a wrapper, with the
test enable on ``scan_en``. They sit on the lane FIFO entries, the bank's
pipeline stages and spill queue, and the FIFO words.

The first plan had seven ``clk_core`` chains for the top, 14,000 flops at
most. The chain stages' buffers, added after the first size estimate, bring
the top's ``clk_core`` registers to about 16,800 at the first synthesis, so
the top has fifteen, which leaves room for the ECO flops.

.. list-table::
   :header-rows: 1

   * - registers of the top in ``clk_core``
     - flops
   * - lane FIFOs, 8 lanes x 6 entries x 93 bits
     - 4,464
   * - intake, two rows of 129 bits
     - 258
   * - launch registers, 8 x 130
     - 1,040
   * - landing registers, 8 x 130
     - 1,040
   * - chain stage buffers, 8 x 4 x 181
     - 5,792
   * - chain stage registers, 8 x 184
     - 1,472
   * - FIFO words, 8 x 184
     - 1,472
   * - in all
     - about 15,500

Floorplan
---------

Bank floorplan
~~~~~~~~~~~~~~

The bank is a 1.5:1 rectangle with its long edge horizontal, at 45% starting
utilization. Utilization is standard-cell area over the core area less the
SRAMs. For N cells of mean area a, the core area is

   A = N a / 0.45 + 6 x 8.36 um x 33.6 um, height = sqrt(A / 1.5),
   width = 1.5 x height.

Before the first synthesis we take N = 24,000 and a = 0.134 um\ :sup:`2`
(about 3,000 scan flops of 0.36 um\ :sup:`2` and 21,000 other cells of about
0.10 um\ :sup:`2`). That gives 3,216 um\ :sup:`2` of cells, 7,147 um\ :sup:`2`
of core for them and 1,685 um\ :sup:`2` of SRAMs, so A = 8,832 um\ :sup:`2`
and an outline of about 115 x 77 um. The cell area of the first synthesis
replaces the estimate.

The six SRAMs sit in one row along the north edge, away from the ports. Way 0
is in the west half and way 1 in the east half. Every SRAM pin is on M4 along
one long edge, and M1 to M4 are blocked over the whole macro (DR-16). We
therefore turn the SRAMs in pairs so that their pin edges face a shared logic
channel of about 10 um, with room for hold buffers. Six SRAMs and three
channels take 6 x 8.36 + 3 x 10 = 80 um of the 115 um edge. Only M5 and M6
cross an SRAM.

All ports are on the south edge. Update pins are toward the west end and spill
pins toward the east end, so the order holds in the mirrored copies too. The
bank routes on M1 to M6.

A band of M6 along the port edge is kept free of the bank's signal wires and
left to the top's buses, which run east over it. M6 is horizontal with a
64 nm pitch, so a 77 um tall bank has 1,199 M6 tracks, and the band must leave
a third of them (400) free. The bank's M6 supply straps run through the band
at their normal pitch (DR-17). With a pair of 288 nm straps every 4.32 um,
each pair takes about 12 of the 67.5 tracks in its pitch, a share f = 0.18.
The band height is then

   h = height / (3 (1 - f)) = 76.7 um / (3 x 0.82) = 31 um,

which holds 486 tracks, 86 of them under straps and 400 free.

::

      <-------------------------- 115 um -------------------------->
      +------------------------------------------------------------+   ^
      |  +----+    +----++----+    +----++----+    +----+          |   |
      |  | S0 |>  <| K0 || C0 |>  <| C1 || K1 |>  <| S1 |          |   |
      |  +----+ ch +----++----+ ch +----++----+ ch +----+          |   |
      |                                                            |   |
      |      B0 to B2 pipeline, forwarding, spill queue            |  77 um
      |............................................................|   |
      |      M6 band, 31 um, kept free of bank signals on M6       |   |
      |                                                            |   |
      +---[ upd_* ]-------[ clk, rst, ctl, scan ]-------[ spl_* ]--+   v
       west                    port edge (south)                east

      K key SRAM, S sum SRAM, C count and maximum SRAM, 0 and 1 the way
      > and < mark an SRAM's pin edge, ch is a 10 um logic channel

Top floorplan
~~~~~~~~~~~~~

The top has two rows of four banks. The north row is placed as drawn, and the
south row is mirrored about the x axis, so both rows face the spine between
them with their port edges. Channels between banks and to the die edge are at
most 12 um, and we plan 10 um to leave room for snapping the banks to the
placement grid. The spine is sized by its wiring, with 50 um as the first
plan. The outline is then

   width = 4 x 115.1 + 5 x 10 = 510 um,
   height = 2 x 76.7 + 50 + 2 x 10 = 223 um.

The spine's 25,500 um\ :sup:`2` would hold 30,000 cells of about
0.2 um\ :sup:`2` (the top is rich in flops) at about a quarter utilization,
so cells do not set its height.

West to east along the spine are the intake, the lanes, the allocator and the
crossbar (under the first two bank columns), then the landing register and
chain stage in front of each bank, and at the east end the collector, the
FIFO and the output register. Rows enter on the west edge and results leave
on the east edge, both within the spine's height.

Update buses run east on the spine's M4 and M6 and over the banks' reserved M6
bands, and drop into the banks on M7. The worst cut is at the east side of the
first bank column. Six update buses (6 x 130 = 780 wires) and the two spill
chains (2 x 185 = 370 wires) pass there, about 1,150 wires. The horizontal
tracks at that cut add up as follows.

.. list-table::
   :header-rows: 1

   * - where
     - tracks
   * - spine M4, 50 um at 48 nm
     - 1,040
   * - spine M6, 50 um at 64 nm, less 18% under straps
     - 640
   * - the two banks' M6 bands, 400 each
     - 800
   * - in all
     - about 2,480

The buses take less than half of them, which leaves the rest to the spine's
own cells. At 40 um the spine alone would have 1,458 tracks, too few for the
crossbar region (DR-14). Global routing of the top decides the final height.

::

              <------------------------------ 510 um ------------------------------>
              +--------------------------------------------------------------------+  ^
              |  +-------------+  +-------------+  +-------------+  +-------------+ |  |
              |  |   bank 0    |  |   bank 1    |  |   bank 2    |  |   bank 3    | |  |
              |  +----ports----+  +----ports----+  +----ports----+  +----ports----+ |  |
     rows --> |  intake, lanes, allocator,  | landing and chain | collector, FIFO, | --> results
              |  crossbar                   | stages            | output register  |  223 um
              |  +----ports----+  +----ports----+  +----ports----+  +----ports----+ |  |
              |  |   bank 4    |  |   bank 5    |  |   bank 6    |  |   bank 7    | |  |
              |  +-------------+  +-------------+  +-------------+  +-------------+ |  |
              +--------------------------------------------------------------------+  v
               west edge        north row as placed, south row mirrored     east edge

The top routes on M1 to M7. Its supply pins are M7 straps, which cross the
banks' M6 straps and feed them.

Power grid
----------

The unit draws 561 mW at TT, 540 mW of it in the eight banks (67.5 mW, or
96 mA at 0.7 V, each), so the grid is planned around the banks. The static
drop may be 2% of the supply on each rail, shared out as 1.2% (8.4 mV) for
the bank and 0.8% (5.6 mV) for the top. The chip feeds the top from M8
straps that cross the top's M7 straps (Quelea-AGG integration notes, "Supply"), and
the top feeds each bank where its M7 straps cross the bank's M6 straps.

Sign-off reads a bank at the top as one load, drawn at the middle of each of
its M6 supply straps. Each strap is then one path from that point to the
chip: along M6 to the nearest M7 strap of its net, through the V6 array, and
along M7 to the nearest M8 crossing. With N straps of a net in parallel, the
bank's 96 mA sees R/N. Per path, with the widest straps that the kit allows
(0.544 um on M6 and M7):

.. list-table::
   :header-rows: 1

   * - part of a path
     - resistance
     - how
   * - M6 from the bank's middle to the M7 strap
     - 0.22 ohm
     - 0.38 ohm a square, 0.308 um of a 0.544 um strap
   * - V6 array at the crossing
     - 0.17 ohm
     - 7 x 7 cuts at the 78 nm pitch that the rule deck needs, 8.2 ohm each
   * - M7 to the nearest M8 crossing
     - up to 2 ohm
     - 0.74 ohm per um, at most 2.7 um away, shared by the three straps of
       the net that lie within 1.6 um of the middle

The first two parts alone come to 0.39 ohm, so a bank needs about ten straps
of each net for the path at the middle to stay near 4 mV, and the rest of
the 5.6 mV goes to M7. The plan follows from that:

* The bank has ten M6 straps of each net, 0.544 um wide. In the band a pair
  runs every 8.64 um, as before, so the band still leaves a third of its M6
  tracks free and reaches 22.1 um, counting the 72 nm that a wire keeps
  from a wide strap. Above the band a second set doubles them
  to one pair every 4.32 um. That takes 28% of the M6 above the band, where
  the bank's own wires cross the register files, and the bank still routes
  with no overflow on M6.
* The top repeats a group of three M7 pairs every 9.984 um. A bank column is
  89.856 um, nine repeats, so every bank sits at the same place in the
  pattern, with its middle between the group's second VSS strap and second
  VDD strap, 0.308 um from each. The groups block 38% of the M7 tracks
  (3.62 um of straps and their spacing in every 9.984 um), and the top
  still routes with no overflow and no router fault.
* The chip's M8 straps cross the top every 5.4 um for each net. At 2.7 um
  to the nearest crossing, the M7 part of a path stays under the third of
  the budget that is left for it.

The bank's own drop is checked with the top's M7 straps as its supply: the
bank's sign-off feeds each M6 strap at the points where the top's M7 straps
of the same net cross it (about 21 points a strap). The register files' M4
supply stripes join the M6 straps through M5 straps of their own every
3.6 um. The figures that the layouts reach are in runs/ and in the README.

Budgets
-------

Timing is closed at SS, 0.63 V, 100 C with 5% on-chip variation, and hold is
also checked at FF. Setup uncertainty is 3% of the period and hold
uncertainty 8 ps. The SRAM has only a typical timing view, so every SDC
derates it by 10%, and timing through it is an estimate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - any ``clk_core`` register to register
     - 1,078 ps
     - 1,111 ps less 33.4 ps uncertainty, with placed WNS no worse than
       -55 ps before the clock tree
   * - accumulate loop (B2)
     - about 400 ps
     - 64-bit add and forwarding select, leaving room for the saturating add
       of the second ECO
   * - SRAM read to compare (B1)
     - 240 ps + about 200 ps
     - 218 ps clock to data x 1.1, then key compare, way choice and
       forwarding select
   * - spine wire
     - one cycle
     - launch register to landing register, up to about 450 um
   * - top to bank hold
     - balanced
     - the top's tree reaches the bank's clock pin early by the bank's
       insertion delay (DR-13)
   * - row input and ``row_tready``
     - 468 ps inside
     - 1,111 ps less 610 ps outside and 33.4 ps uncertainty
   * - result output and ``res_tready``
     - 758 ps inside
     - 1,333 ps less 535 ps outside and 40 ps uncertainty

The bank's clock tree adds about 220 ps at SS and 110 ps at FF. If the top
treated the bank's clock pin as an ordinary leaf, every top-to-bank bit
(about 1,090 of them) would miss hold by 70 to 120 ps. The top's tree is
therefore balanced to the bank's internal leaves, using the insertion delay
that the bank publishes with its views.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the top's tree is not part of the 468 ps (DR-22). The
input registers and the ``row_tready`` flop sit at the west edge, and the
output register at the east edge.

Sizes and outlines
------------------

The cell estimates above were made before any RTL existed. The first
synthesis (``make synth-bank synth-top``, slow corner, LVT and RVT, every
register kept) counted far fewer cells in the bank and far more in the top,
so the planned sizes are corrected here and the outlines follow from the
measured counts by the same formulas. The bank's two ways, spill queue and
pipeline come to 2,389 flops and about 3,100 gates, a quarter of the first
estimate. The top's own cells are twice its estimate: the chain stages'
four-entry buffers (5,792 flops), the six-entry lane FIFOs and the merge sums
make up most of them. ``LANES`` stays at 8, the only value that reaches one
row a cycle at eight sets (a six-lane build counts 42,674 top cells and
reaches 75% of peak).

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - corrected plan (measured)
     - run
   * - bank cells at synthesis
     - 24,000
     - 5,492 (2,389 flops, 13 clock gates)
     - first synthesis, ``runs/first_synthesis.rst``
   * - top cells of its own at synthesis
     - 18,000 (25,000 with the merge sums)
     - 52,553 (17,079 flops, 97 clock gates)
     - first synthesis
   * - all cells at synthesis
     - 210,000
     - 96,489 (8 x 5,492 + 52,553)
     - first synthesis
   * - bank placed cells (with taps, tree and hold buffers)
     -
     - 8,460
     - bank sign-off, ``runs/agg_bank_signoff.rst``
   * - bank outline
     - 115 x 77 um
     - 79.06 x 54.27 um, 43.7% starting utilization
     - bank floorplan
   * - M6 band
     - 31 um, 400 free tracks
     - 19.63 um, 283 of 848 M6 tracks free (33.4%)
     - bank floorplan, own check
   * - register-file channels
     - 10 um
     - 8.87 um, shared by two facing files
     - bank floorplan
   * - top outline and spine
     - 510 x 223 um, spine 50 um
     - 368.06 x 194.13 um, spine 65.07 um
     - top floorplan and global route, ``runs/quelea_agg_place.rst``
   * - SLVT share of cells
     - at most 28% per level
     - 0% at both levels
     - own check ``check-vt``
   * - bank insertion delay, SS and FF
     - 220 and 110 ps
     - 193 and 101 ps
     - bank sign-off

With 5,492 cells the bank's standard-cell area is 1,011 um\ :sup:`2`, and
1,011 / 0.45 + 1,685 um\ :sup:`2` of register files gives a core of about
3,930 um\ :sup:`2`, 76.8 x 51.2 um at 1.5:1. The six files then no longer
fit in a row with a 10 um channel beside each, so they stand in back-to-back
pairs that face three shared channels (count and maximum of way 0, then sum
and key of way 0, key and sum of way 1, count and maximum of way 1), each
pin edge facing a channel. The register files' pins need their y on a
2.16 um grid, which rounds the outline to 79.06 x 54.27 um and the starting
utilization to 43.7%. The top's spine was raised from 50 to 65 um because
global routing left 2.3% of the tiles over capacity at 50 um and none at
65 um.

Late changes
------------

Both ECOs are planned from the start. The allocator keeps slack for a second
arbitration order and one toggle flop, and the accumulate stage keeps slack
for a saturating add. Each area keeps placement room for 250 new cells. The
allocator ECO is a script on the base top's routed database and the bank ECO
a script on the base bank's. Each is counted against its own level's limits
and proved equal to its patched RTL. The ECO top is signed off with the ECO
bank's views, so the pair that ships is the pair that is signed off (DR-20).

Spare cells
~~~~~~~~~~~

Release 1.2 adds spare cells to both levels, so that a later change can be
made in metal and vias alone, on the base layers of a shipped revision.
Spares sit in clusters beside the logic that they can serve. Every spare
input is tied low through a tie cell of its cluster (one tie cell for four
inputs, placed among its loads), every gate output is left open, and every
spare is held (dont_touch) through repair and routing. A cluster is placed
at the mean place of the registers that its settings name, after global
placement, as a block at half density that the legal placement then spreads
into its rows.

One unit of spares covers a small control or datapath fix: 30 gates of
fixed size, which cannot be resized once placed. The kit has no two-input
multiplexer, so AO22 with an inverter stands in for one.

.. list-table:: One spare unit (RVT)
   :header-rows: 1

   * - cells
     - count
     - use
   * - INVx2, BUFx4f
     - 4, 2
     - polarity, a buffered branch
   * - NAND2x1, NOR2x1, NAND3x1, AND2x2, OR2x2
     - 3, 3, 1, 2, 2
     - enables and terms
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 2 each
     - compound terms
   * - AO22x1
     - 2
     - a multiplexer, with an inverter
   * - XOR2x1, XNOR2x1
     - 2, 1
     - a parity or compare bit

Each cluster also holds scan flops (SDFHx1) with D tied. They are made
before the chains are stitched, so they are sinks that the clock tree
serves and links of the chains, and an ECO that takes one changes neither.
They are held once the tree is built, since the tree builder stops on a held
sink.

In the bank, four clusters hold 197 gates and 8 flops (3.0% of the 6,741
other placed cells). The count cluster is sized for ECO 3 first, the
saturation of the count, from a trial with new cells on the release 1.1 ECO
bank (``runs/eco3_trial.rst``). ECO 3 takes 60
of its gates (``runs/eco3_bank.rst``), so its own unit and 17 cells more
stay for a later fix there. The gate on each count bit takes over the adder's output net with
all its eleven loads and sits in the one-cycle count loop, which is why those
gates are low-threshold and placed beside the upper count bits, where the
trial lost 8 to 11 ps less than at the mean of all count registers. The
other clusters hold one unit each.

.. list-table:: Bank clusters
   :header-rows: 1

   * - cluster
     - beside
     - gates
     - flops
   * - count
     - the upper half (bits 16 to 31) of the count's history and operand
       registers
     - one unit, and for ECO 3 34 OR2x2 and 4 AND2x2 of low threshold (a
       gate on each count bit), 2 OR2x4 of low threshold, 4 INVx2,
       18 OR4x1 and 3 OR3x1 (zeros of the high count bits), 3 AO22x1
       (forward select), NOR3x2 and NOR3x1 (carry), 5 BUFx6f (carry
       fan-out), 2 AO21x1 (flag)
     - 2
   * - accumulate
     - the sum and maximum registers
     - one unit
     - 2
   * - lookup
     - the port, lookup and control registers
     - one unit
     - 2
   * - spill
     - the spill queue and credit counter
     - one unit
     - 2

At the top, thirteen clusters of two units and four flops each (780 gates
and 52 flops, 1.2% of the 71,919 placed cells) sit along the spine at the
intake, the lanes, the allocator, the landing registers of each bank
column, the spill chains and the drain. The lanes, the allocator and the
spill chains span much of the spine, so each is split by x. The drain's
flops are ``clk_noc`` flops on that domain's chain, the others ``clk_core``
flops.

.. list-table:: Top clusters
   :header-rows: 1

   * - clusters
     - beside
   * - intake
     - the intake and control registers
   * - lanes_west, lanes_middle, lanes_east
     - the lane FIFOs, below 90 um, 90 to 150 um and above 150 um in x
   * - allocator_west, allocator_east
     - the allocator's registers, either side of 127 um
   * - spine_0 to spine_3
     - the launch and landing registers of bank column 0 to 3
   * - spill_west, spill_east
     - the spill chain stages either side of 260 um, and the collector
   * - drain
     - the output FIFO and output register east of 330 um

The spare flops lengthen the chains. The bank's two chains hold 1,199 and
1,198 flops, and the top's fifteen ``clk_core`` chains 1,118 to 1,132 and
its ``clk_noc`` chain 212, all within the 2,000 of "Scan and clock gating".
The chain check counts the spare flops in the chains, and the spare check
(``make check-spares-bank``, ``check-spares-routed``) counts every cluster
by cell type against these settings and checks the tie-offs, the holds and
the places.
