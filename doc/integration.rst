Quelea-AGG integration notes
============================

Quelea-AGG is delivered as a hardened top level, ``quelea_agg``, that
contains eight copies of the hardened bank ``agg_bank``. The chip needs only
the top's views. The bank's views are delivered as well, because the top's
views are built and signed off with them. There are two revisions, the base
and the ECO revision, and each is a matched pair of top and bank. An ECO top
must never be combined with a base bank, or the other way round, because only
the matched pairs are signed off.

The function, ports and beat formats are in the Quelea-AGG interface. The
floorplan and the budgets are derived in the Quelea-AGG plan.

Views
-----

``make handoff`` builds every view of both revisions from the committed
files and collects them in ``build/handoff/REVISION/LEVEL/``, where REVISION
is ``base`` or ``eco`` and LEVEL is ``quelea_agg`` or ``agg_bank``. It stops
before building anything if the checkout has uncommitted changes, and it
fails on any view that cannot be made. ``MANIFEST.tsv`` in the same folder
lists each file with the stage log and input stamp of the run that made it,
its checksum and the commit. With ``HANDOFF_REBUILD=no`` the views are taken
as they stand in ``build/`` and the manifest says that they were not rebuilt.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - netlist
     - ``LEVEL.v``
     - The final netlist with scan chains. The top instantiates
       ``agg_bank`` as a cell.
   * - layout
     - ``LEVEL.gds``
     - The top's GDS has the banks merged in. The PDK's
       ``fakeregfile_128x64`` has no layout, so the SRAMs are references to
       a cell without geometry.
   * - abstract
     - ``LEVEL.lef``
     - The top's abstract blocks M1 to M7 over the whole die. The bank's
       abstract leaves its reserved M6 band open for the top's buses.
   * - timing
     - ``agg_bank_SS.lib``, ``agg_bank_TT.lib``, ``agg_bank_FF.lib``
     - Bank only, written from the routed layout one corner at a time. The
       SRAM has a typical timing view only, so timing through it is an
       estimate at every corner. The top has no timing view and is timed
       from its netlist and parasitics with the bank's views.
   * - parasitics
     - ``LEVEL.spef``
     - Extracted from the final layout. The PDK has one set of RC rules, so
       one file serves every corner.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - One file per mode, as signed off, the same in both revisions.
   * - pin order
     - ``LEVEL.pins.txt``
     - Every pin with its side, layer, order along the side and position,
       read from the revision's routed DEF.
   * - port budgets
     - ``LEVEL.budgets.txt``
     - Input and output delays by mode and corner, from the revision's
       sign-off configuration.

The SDC files take the clock reference for every port budget from a
procedure that the sign-off command supplies (``at_mean_arrival``). Once the
tree is built, it names the clock and, as reference pin, the register clock
pin nearest the mean arrival at our registers. A timer without the procedure
must put those two options in place of its call.

Pin orders
----------

``make pin-orders`` writes the pin orders and port budgets of the base
revision into ``doc/pins/`` from the routed DEFs and the sign-off
configurations. The ECO revision keeps every pin where it was.

.. list-table::
   :header-rows: 1

   * - level and side
     - layer
     - pins
   * - top, west
     - M4
     - ``row_tdata``, ``row_tuser``, ``row_tvalid``, ``row_tready``,
       ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``, and
       ``scan_in`` and ``scan_out`` of chains 16 to 30, all between 65.6
       and 128.5 um from the south edge
   * - top, east
     - M4
     - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``res_tready``,
       ``clk_noc``, ``rst_noc_n``, and ``scan_in`` and ``scan_out`` of
       chain 31, between 65.5 and 110.4 um from the south edge
   * - top, north and south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 15, two chains beside
       each bank (north row: chains 0 to 7, south row: chains 8 to 15)
   * - top, supply
     - M7
     - ``VDD`` and ``VSS`` straps across the whole block, 327 pin shapes each
   * - bank, south
     - M5
     - all 323 signal pins, between 8.1 and 69.6 um from the west edge
       (pin centres 8.17 to 69.52 um)
   * - bank, supply
     - M6
     - ``VDD`` and ``VSS``, ten straps each

Port budgets
------------

The budgets of each level by mode and corner are in
``doc/pins/quelea_agg.budgets.txt`` and ``doc/pins/agg_bank.budgets.txt``.
They are the same at SS and FF, because every budget counts from the mean
arrival of the clock at our port registers in that corner. In functional
mode the top's ports take the following.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the unit
     - left inside the unit
   * - ``row_tdata``, ``row_tuser``, ``row_tvalid``
     - west
     - ``clk_core``
     - 610 ps input delay
     - 468 ps to the input register
   * - ``row_tready``
     - west
     - ``clk_core``
     - 610 ps output delay
     - 468 ps from its flop
   * - ``res_tdata``, ``res_tlast``, ``res_tvalid``
     - east
     - ``clk_noc``
     - 535 ps output delay
     - 758 ps from the output register
   * - ``res_tready``
     - east
     - ``clk_noc``
     - 535 ps input delay
     - 758 ps to its register
   * - scan ports
     - all four
     - ``clk_core``, chain 31 ``clk_noc``
     - 100 ps, since they carry no data in functional mode
     -
   * - ``rst_core_n``, ``rst_noc_n``
     - west, east
     - asynchronous
     - none, but at most one core period (1.111 ns) from the port to the
       synchronizers and reset pins
     -

In shift mode every port takes 3.0 ns in and out against the 10 ns shift
clock. The bank's ports take 500 ps outside in functional mode, which is 45%
of the core period on each side of a registered top-to-bank path, and 3.0 ns
in shift mode.

The budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load at every
port, and minimum delays of 0. What is left inside is the period less the
outside budget and the setup uncertainty (33.4 ps for ``clk_core``, 40 ps for
``clk_noc``).

The insertion delay of our clock tree is not part of the 610 ps or the
535 ps. The chip's clock tree must deliver the clock to our port registers
at the same time as to the registers on the other side of the route (the
filter engines for rows, the NoC for results). Any difference between the
two comes out of the outside budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``clk_noc``
     - 1.333 ns (750 MHz)
     - 10 ns

The two clocks are asynchronous and may come from unrelated sources. They
meet only in the output FIFO and in the reset handshake, through two-flop
synchronizers. In shift mode both clocks still enter on their own ports.
The unit works at any ratio of the two clocks. Figures in cycles hold at
every ratio, and those in ns and the drain rate at the rated clocks. Either
clock may stop outside a reset; traffic waits and nothing is lost.

``clk_core`` reaches every top register of the core domain (the intake, the
lanes, the allocator, the crossbar, the spine, the spill chains, the
collector and the FIFO's write side, about 16,900 flops and their clock
gates) and the ``clk_core`` pin of each of the eight banks. Inside a bank it
reaches about 2,400 flops and the six SRAMs. ``clk_noc`` reaches only the
FIFO's read side, its synchronizers, the output register and the NoC reset
synchronizer, 208 scan flops and two synchronizer flops.

The top's tree reaches each bank's clock pin early by the delay of the
bank's own tree, which the bank's timing view gives, so that the bank's
registers and the top's registers see the clock at about the same time. This
keeps hold on the top-to-bank paths, which are flop to flop over a short
wire.

The figures below are those of the release 1.2 layouts. The arrivals at the
registers come from the project's clock figures (``make clock-metrics-top``,
``make clock-metrics-bank``; midway between early and late, one corner a
session, extracted wires), the port registers' distance from the mean from
sign-off's clock check, and the banks' pins from a session at each corner
on the final layout, midway as well.

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - SS
     - FF
   * - ``clk_core``, top registers (16,918 flops, spares included)
     - 342.7 to 391.8 ps
     - 216.0 to 254.3 ps
   * - ``clk_core``, mean over the top's flops
     - 364.5 ps
     - 231.5 ps
   * - ``clk_core``, mean arrival at the port registers, which is the
       reference of the port budgets
     - 370.3 ps
     - 237.2 ps
   * - bank's own tree, mean from its clock pin
     - 170.1 ps
     - 102.6 ps
   * - ``clk_core`` skew with the banks' leaves
     - 66.7 ps (plan 75 ps)
     - 52.1 ps
   * - ``clk_noc``, registers (214 flops, spares included)
     - 142.7 to 157.4 ps
     - 82.2 to 99.0 ps
   * - port registers, largest distance from the mean, ``clk_core`` and
       ``clk_noc``
     - 17.6 and 13.6 ps
     - 12.2 and 11.8 ps

The worst clock slew at the top is 43.5 ps at SS (38.1 ps at FF), at a
bank's spill clock gate, and 42.0 ps at a flop; in the bank it is 48.3 ps,
at a register file's clock pin. All are within the plan's 50 ps, after the
route step split the twelve clock leaves that the largest buffer left over
its aim. Each bank's clock pin sits
behind one or two buffers that put the middle of the bank's leaves (its
register files, about 50 ps early, to its latest flop) on the mean of the
top's registers, so the banks' flops are clocked up to about 30 ps after
the top's at SS. The ECO revisions keep every clock figure of the base: ECO
1 adds no clock sink, ECO 2's flag flops join existing leaves of the bank's
tree, and ECO 3 changes no clock wire.

Resets
------

Each clock has its own active-low reset, ``rst_core_n`` and ``rst_noc_n``.
Both assert asynchronously and are released through a synchronizer in their
own domain. The minimum length of each reset, the recovery after it and
what each reset clears and loses are given in the interface's "Resets"
section. Both clocks must run for the whole reset, and the two resets may be
asserted together, in any order and overlap.

For the chip the following matter.

- ``row_tready`` is low from the falling edge of ``rst_core_n`` until every
  bank has cleared its table, so the filter engines must not count on the
  row stream right after the core reset ends.
- Either reset empties the output FIFO. While it does, partials and flush
  beats wait in the spill chains and back up to ``row_tready``, so a NoC
  reset alone can stall the row input for its duration.
- A beat lost to a NoC reset may be a trailer, so a flush cut by a NoC reset
  can end without ``res_tlast``. Lost beats are not sent again, so the
  totals of that period are incomplete, and the ``res_tlast`` of a new flush
  follows every remaining beat of the cut one (interface, "What is lost").

Scan
----

The unit has 32 scan chains, each in one clock domain. Shift runs at
100 MHz on both clock ports. The longest chain sets the load time, 1,200
shift cycles or 12 us in the ECO revisions (1,199 in the base). The spare
flops (below) are links of the chains like any other flop.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - pins
   * - 0 to 15, bank *b* chain *c* is chain 2\ *b* + *c*
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north and south edges, beside each bank
   * - 16 to 30
     - ``scan_in[30:16]``, ``scan_out[30:16]``
     - west edge
   * - 31
     - ``scan_in[31]``, ``scan_out[31]``
     - east edge

Every chain of the delivered netlists has the clock and the number of flops
below, and the project's chain check compares each chain of the final
layouts of both levels with this table. The ECO 3 top is the ECO top with
the ECO 3 banks.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, base
     - flops, ECO and ECO 3
   * - 0, 2, 4, 6, 8, 10, 12, 14 (chain 0 of each bank)
     - ``clk_core``
     - 1,199
     - 1,200
   * - 1, 3, 5, 7, 9, 11, 13, 15 (chain 1 of each bank)
     - ``clk_core``
     - 1,198
     - 1,198
   * - 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 29
     - ``clk_core``
     - 1,128
     - 1,128
   * - 27
     - ``clk_core``
     - 1,130
     - 1,130
   * - 28
     - ``clk_core``
     - 1,132
     - 1,132
   * - 30
     - ``clk_core``
     - 1,118
     - 1,118
   * - 31
     - ``clk_noc``
     - 212
     - 212

``scan_mode`` must be high for the whole test. It bypasses the reset
synchronizers, so the reset ports drive the registers' resets directly, and
the synchronizers' own four flops are the only flops outside the chains.
``scan_en`` selects shift and opens every clock gate. Both are 0 in
functional mode.

Count wrap and flush interval
-----------------------------

The count of a group is 32 bits wide and wraps silently. A tagged key gains
at most one count for each row taken, and the unit takes at most one row a
core cycle, so a count can grow by at most one a cycle. A merged update
carries up to eight rows at once, but those rows were taken in earlier
cycles, and no bank takes more than one update a cycle either. A count that
starts at zero after a flush therefore needs at least

   2\ :sup:`32` cycles / 900 MHz = 4,294,967,296 / (9 x 10\ :sup:`8`/s) = 4.77 s

of a single key at peak rate to wrap. The chip must flush the unit at least
every 4 s (3.6 x 10\ :sup:`9` core cycles) to keep every count exact, which
leaves about 16% margin. If ``clk_core`` runs faster than 900 MHz, the
interval shrinks in proportion. The 64-bit sum cannot wrap before the count
does, because 2\ :sup:`32` measures of at most 2\ :sup:`32` - 1 stay below
2\ :sup:`64`.

ECOs
----

The ECO revision carries two functional changes on the routed databases of
the base revision. Floorplan, pins, power grid and clock tree are unchanged,
so the ECO views drop into the same place on the chip. Each ECO adds at most
250 cells and moves at most 500 in its level. Its new flops join existing
clock leaves and scan chains, and it is proved equal to its patched RTL. The
ECO 3 revision adds a third change to the ECO revision's banks in metal and
vias alone, on spare cells (see "Spare cells"), so it needs new masks for
M1 to M4 and V1 to V3 of the bank and nothing else. The ECO top's layout is
unchanged in it.

.. list-table::
   :header-rows: 1

   * - ECO
     - level
     - at the ports
     - timing and test
     - waits for
   * - allocator priority
     - top
     - No port changes and no beat changes. Updates of different keys that
       aim at one bank in the same cycle go lowest lane first in one cycle
       and highest lane first in the next, so the order of partials on
       ``res_`` can differ from the base revision. The interface leaves that
       order free, and the totals are the same.

       The ECO changes which sets wait under skewed keys. It helps the set
       in the highest lane: with every set's hot key in one bank, set 7
       takes 16.7% of the updates in the bench's first 48 grants, against
       4.2% on the base, and with sets 0 and 7 hot in one bank it waits at
       most 12 cycles from row to grant, against 32. It costs the sets in
       between. When only one key of each of sets 1 to 6 lies in that
       bank (case 1h of the record "Allocator order: longest waits and the
       fixed-order mutant", about half of peak), sets 1 to 6 wait up to
       403 cycles on the ECO revision, against at most 19 on the base, and
       set 0 waits up to 10 cycles instead of 2. No fixed bound holds for
       those sets on the ECO revision.
     - No new flop. The base already holds the order select in a scan
       flop on an existing ``clk_core`` leaf and chain, which loads 0; the
       ECO adds one AND2 gate at its input, so that it toggles (1 cell
       added, 0 moved). Sign-off of the ECO top: setup +50.3 ps at SS
       (base +51.1), hold +9.2 ps at FF, 565.2 mW. Flat timing with the ECO
       banks: setup +17.4 ps, hold +8.7 ps.
     - approval by the query-engine group
   * - saturating sum
     - bank, all eight copies
     - A sum stays at 2\ :sup:`64` - 1 instead of wrapping. Each bank's
       trailer carries a sticky overflow flag in ``res_tdata[56]`` (bit 53
       of ``spl_data`` at the bank), which is set by a saturation since that
       bank's previous trailer or core reset. In the base revision the bit
       is always 0.
     - One flag flop per bank, so chain 0 of every bank (top chains 0, 2,
       ..., 14) grows to 1,196 flops. In the release runs the bank's
       worst setup slack at SS goes from 85.4 ps to 31.2 ps, inside the
       bank, hold from 11.8 to 11.9 ps, and the port registers' skew from
       6.3 to 6.7 ps. Flat timing of the ECO top puts the sum's path
       inside a bank at +17.4 ps.
     - the customer's overflow semantics
   * - saturating count (ECO 3)
     - bank, all eight copies
     - A count stays at 2\ :sup:`32` - 1 instead of wrapping, merged updates
       included, and the same overflow flag in ``res_tdata[56]`` is set by
       a saturated count as well as a saturated sum. A count that lands
       exactly on 2\ :sup:`32` - 1 sets no flag, and every further update
       of it sets the flag again. The interface's section "ECO 3 revision:
       saturating count" gives every case.
     - No cell added, removed, moved or resized: 60 spares of the bank's
       count cluster are connected, and 199 nets are routed again on M4
       and below, 20 of them only in the parts whose pins change, below
       wire on M5 and M6 that stays. Masks M1 to M4 and V1 to V3 of the
       bank change, and no clock or supply wire; V4, M5, V5 and M6 stay.
       The bank's clock insertion is that of the ECO bank within 0.09 ps
       at SS and 0.07 ps at FF. Sign-off of the ECO 3 bank: setup +29.0 ps
       at SS (ECO bank +29.0 ps), hold +13.3 ps, 68.0 mW from the bank's
       own bench, SIGNOFF PASS with 27 of 30 mutants caught. Sign-off of the
       ECO 3 top on the re-laid top of release 1.3: setup +65.9 ps, hold
       +11.1 ps, 566.7 mW, SIGNOFF PASS. Flat timing: setup +31.7 ps at SS
       (inside the banks), hold +11.1 ps at FF. After ECO 3 the count
       cluster keeps 47 gates
       and its two flops (table in "Spare cells").
     - the customer's overflow semantics, and ECO 2

In the ECO revision the overflow flag can never be set in practice. A sum
saturates only after more than 2\ :sup:`32` updates of at most
2\ :sup:`32` - 1 each, and the 32-bit count of the same key has wrapped
silently by then. In the ECO 3 revision the flag does report it: the count of
a busy key reaches 2\ :sup:`32` - 1 after 4.77 s at one row a cycle, stays
there and sets its bank's flag, so a trailer with the flag set says that at
least one entry of that bank saturated its sum or its count since the bank's
previous trailer. Its count then reads 2\ :sup:`32` - 1 and is a lower
bound. If the chip flushes at least every 4 s, no count saturates and the
flag stays 0, as before. Either way the flag names the bank and not the
entry: the entries to suspect are those whose count is 2\ :sup:`32` - 1 or
whose sum is 2\ :sup:`64` - 1.

Spare cells
-----------

Both levels carry spare cells in clusters, so that a later change can be
made in metal and vias on the base layers of a shipped revision, as ECO 3
is. Every spare input is tied low through a tie cell of its cluster, every
gate output is open, and every spare is held through repair and routing.
The spare flops (``SDFHx1``, D tied low) are sinks of the clock tree and
links of the scan chains, so a change that takes one changes neither. The
cells of a cluster lie within the box given below (core coordinates of the
level, in um). All gates are RVT unless marked ``/L`` (LVT).

One unit of spares is 4 ``INVx2``, 2 ``BUFx4f``, 3 ``NAND2x1``,
3 ``NOR2x1``, 1 ``NAND3x1``, 2 ``AND2x2``, 2 ``OR2x2``, 2 each of
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` and ``AO22x1`` (a
multiplexer with an inverter; the kit has no two-input multiplexer),
2 ``XOR2x1`` and 1 ``XNOR2x1``.

.. list-table:: Bank spares (in each of the eight banks)
   :header-rows: 1

   * - cluster
     - box (um)
     - cells
     - left after ECO 3
   * - count, beside count bits 16 to 31
     - (61.8, 20.8) to (67.9, 27.3)
     - one unit, 2 flops, and 34 ``OR2x2/L``, 2 ``OR2x4/L``,
       4 ``AND2x2/L``, 4 ``INVx2``, 18 ``OR4x1``, 3 ``OR3x1``,
       3 ``AO22x1``, ``NOR3x2``, ``NOR3x1``, 5 ``BUFx6f``, 2 ``AO21x1``
     - 47 gates and 2 flops: the unit, and 3 ``OR2x2/L``, 2 ``OR2x4/L``,
       3 ``AND2x2/L``, 2 ``INVx2``, 2 ``OR4x1``, 1 ``OR3x1``, 1 ``AO22x1``,
       ``NOR3x1``, 1 ``BUFx6f``, 1 ``AO21x1``
   * - accumulate, beside the sum and maximum registers
     - (39.1, 21.9) to (42.8, 25.6)
     - one unit, 2 flops
     - all
   * - lookup, beside the port, lookup and control registers
     - (22.4, 6.8) to (26.0, 10.8)
     - one unit, 2 flops
     - all
   * - spill, beside the spill queue and credit counter
     - (39.9, 15.9) to (43.8, 20.5)
     - one unit, 2 flops
     - all

.. list-table:: Top spares (two units and four flops each)
   :header-rows: 1

   * - cluster
     - beside
     - box (um)
   * - intake
     - the intake and control registers
     - (67.1, 70.2) to (73.0, 75.6)
   * - lanes_west, lanes_middle, lanes_east
     - the lane FIFOs
     - (35.4, 100.2) to (41.1, 105.3), (112.6, 94.2) to (117.7, 99.9),
       (161.8, 92.1) to (167.6, 97.7)
   * - allocator_west, allocator_east
     - the allocator
     - (59.6, 98.3) to (64.4, 104.2), (143.6, 95.3) to (148.7, 100.7)
   * - spine_0 to spine_3
     - the launch and landing registers of bank column 0 to 3
     - (39.6, 95.0) to (45.1, 100.7), (125.6, 94.5) to (130.2, 99.9),
       (203.3, 95.3) to (208.9, 101.0), (230.4, 95.0) to (235.1, 100.7)
   * - spill_west, spill_east
     - the spill chain stages and the collector
     - (199.3, 96.1) to (204.6, 101.2), (316.3, 95.0) to (321.0, 101.0)
   * - drain
     - the output FIFO and output register; its flops are ``clk_noc``
       flops on chain 31
     - (346.7, 94.0) to (352.0, 99.6)

The boxes come from ``make check-spares-routed`` on the release layouts
(commit ``1fc1399`` for the top, ``de9a916`` for the bank), which also checks every cluster's cells, tie-offs
and holds. ECO 1 and ECO 2 use no spare.

Open decisions for the integrator
---------------------------------

- Which revision to take. Each ECO waits for an approval, and the two come
  only as a matched pair of top and bank. Both revisions are signed off.
- The flush interval, at most 4 s at 900 MHz, or a change to the count if
  longer intervals are needed.
- The chip's clock tree, which must align our port registers with the
  filter engines' and the NoC's registers, or take the difference out of
  the 610 ps and 535 ps budgets.
- The reset sequence, which must hold each reset for its minimum length with
  both clocks running, and the handling of a flush cut by a NoC reset.
- How the 32 scan chains connect to the chip's test logic, and the shift
  clock on both clock ports.
- Routing over the unit, which the top's abstract allows above M7 only.
- The supply, below.

Power
-----

Every SRAM is taken as 6 mW, which is 288 mW for the 48 SRAMs of the unit.
The total power of the sustained workload comes from sign-off and is recorded
in runs/.

The static IR drop is at most 2% of the supply on each rail, counted from the
top's M7 supply straps. Because the drops of the two levels add, 1.2% is
given to the bank and 0.8% to the top. The chip's own grid must bring the
supply to our M7 straps within its own share.

Supply
------

The unit has one supply, VDD at 0.7 V, and its ground VSS. Its supply pins
are the top's M7 straps, which run the full height of the die. They come in
groups of six (VSS, VDD, VSS, VDD, VSS, VDD), 0.544 um wide with 0.072 um
between them, and a group repeats every 9.984 um. The first strap of the
group is centred 1.54 um west of a bank's middle, at x = 48.356 + 9.984 k um,
so every bank column has a group over its middle. The pin order file of the
top gives every strap.

The chip must feed these straps from M8, in this pattern:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layer and direction
     - M8, horizontal, across every M7 strap of the unit
   * - straps of each net
     - one every 5.4 um, VDD centred at y = 1.35 + 5.4 k um and VSS at
       y = 4.05 + 5.4 k um from the unit's origin, over its whole height
   * - strap width
     - 1.0 to 1.7 um; by the M8 spacing rule a 1.0 um strap keeps 1.0 um
       from a long neighbour, so M8 over the unit carries only these straps
   * - vias
     - a V7 array at every crossing of an M8 strap with an M7 strap of the
       same net, at least 6 x 12 cuts on the 0.544 um by 1.0 um crossing
   * - drop up to the M7 straps
     - the chip's own share; the unit's 2% a rail starts at the M7 straps

Sign-off feeds the top's grid at exactly these crossings (3,924 a net), and
feeds each bank at the crossings of the top's M7 straps with the bank's M6
straps, which are its pins (210 a net). The unit draws 561 mW, 0.80 A on
each net, 96 mA of it into each bank. Spread over the crossings that is
about 0.2 mA a V7 array on average; the largest segment current in the top's
grid is 14.4 mA, on an M7 strap over a bank. Neither sign-off nor the kit
gives a current-density limit, so current density is not checked here and
the chip must hold these figures to its own rules. The drops that the
contract gives are in the README's targets table.

If the chip cannot lay M8 this densely over the unit, the drop at the banks
grows with the distance between M8 straps, roughly with its square, and the
top's 0.8% holds only down to about 5.4 um. The integrator then has to
decide between a denser local grid over the unit and a larger share of the
drop for the unit.
