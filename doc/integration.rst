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

``make views`` writes every view of both revisions to
``build/views/REVISION/LEVEL/``, where REVISION is ``base`` or ``eco`` and
LEVEL is ``quelea_agg`` or ``agg_bank``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``LEVEL.gds``
     - The PDK's ``fakeregfile_128x64`` has no layout, so the SRAMs are
       references to a cell without geometry.
   * - abstract
     - ``LEVEL.lef``
     - The bank's abstract leaves its reserved M6 band open for the top's
       buses. The top's abstract covers M1 to M7.
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Written from the routed layout, one corner at a time. The SRAM has a
       typical timing view only, so timing through it is an estimate at
       every corner.
   * - netlist
     - ``LEVEL.v``
     - The final netlist with scan chains. The top instantiates
       ``agg_bank`` as a cell.
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted from the final layout.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - One file per mode, as used for sign-off.
   * - pin order
     - ``LEVEL_pins.csv``
     - Every pin with its edge, layer and offset, read from the routed
       layout.

Pins and port budgets
---------------------

Rows enter on the west edge and results leave on the east edge. Both pin
groups lie within the height of the central spine. The top's supply pins are
VDD and VSS straps on M7 across the whole block.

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
     - see the pin order
     - shift clock, 10 ns
     - 3.0 ns input and output delay
     -

The budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load at every
port, and minimum delays of 0. What is left inside is the period less the
outside budget and the setup uncertainty (33.4 ps for ``clk_core``, 40 ps for
``clk_noc``).

Every port budget counts from the mean arrival of the clock at our port
registers, not from the clock pin. The insertion delay of our clock tree is
therefore not part of the 610 ps or the 535 ps. The chip's clock tree must
deliver the clock to our port registers at the same time as to the registers
on the other side of the route (the filter engines for rows, the NoC for
results). Any difference between the two comes out of the outside budget.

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

Each bank publishes the insertion delay of its clock tree with its views.
The top's clock tree reaches each bank's ``clk_core`` pin early by that
amount, so the bank's internal registers and the top's registers see the
clock at the same time. This keeps hold on the top-to-bank paths, which are
flop to flop over a short wire. The top publishes its own insertion delay in
the same way.

.. list-table::
   :header-rows: 1

   * - insertion delay
     - planned
     - measured
   * - bank, SS
     - about 220 ps
     - see runs/
   * - bank, FF
     - about 110 ps
     - see runs/
   * - top ``clk_core`` and ``clk_noc``, SS and FF
     -
     - see runs/

Resets
------

Each clock has its own active-low reset, ``rst_core_n`` and ``rst_noc_n``.
Both assert asynchronously and are released through a synchronizer in their
own domain. Each must be held for at least 16 cycles of both clocks, with
both clocks running. The two may be asserted together, in any order and
overlap. The full rules are in the interface's "Resets" section, and the
table gives what the chip sees.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - port held off
     - lost
   * - core
     - intake, lanes, allocator, crossbar, banks, spill chains, collector
       and the FIFO's write side, and configuration returns to its reset
       values
     - ``row_tready`` is low from the falling edge of ``rst_core_n`` until
       every bank has cleared its table, at most 140 core cycles after the
       reset ends
     - every row not yet in the FIFO, the whole table and the FIFO's words
   * - NoC
     - the output register and the FIFO's read side
     - ``res_tvalid`` is low from the falling edge of ``rst_noc_n`` until
       after the reset ends
     - the FIFO's words and the beat in the output register, at most nine
       beats

Either reset empties the output FIFO. While it does, partials and flush beats
wait in the spill chains and back up to ``row_tready``, so a NoC reset alone
can stall the row input for its duration. A beat lost to a NoC reset may be a
trailer, so a flush cut by a NoC reset can end without ``res_tlast``. The chip
should then start a new flush before it relies on the totals.

Scan
----

The unit has 32 scan chains of at most 2,000 flops, each in one clock domain.
Chains 0 to 15 run through the banks, chains 16 to 30 through the top's
``clk_core`` registers and chain 31 through its ``clk_noc`` registers. Shift
runs at 100 MHz on both clock ports.

``scan_mode`` must be high for the whole test. It bypasses the reset
synchronizers, so the reset ports drive the registers' resets directly, and
the synchronizers' own flops are the only flops outside the chains.
``scan_en`` selects shift and opens every clock gate. Both are 0 in
functional mode.

Power
-----

Every SRAM is taken as 6 mW, which is 288 mW for the 48 SRAMs of the unit.
The total power of the sustained workload comes from sign-off and is recorded
in runs/.

The static IR drop is at most 2% of the supply on each rail, counted from the
top's M7 supply straps. Because the drops of the two levels add, 1.2% is
given to the bank and 0.8% to the top. The chip's own grid must bring the
supply to our M7 straps within its own share.

Count wrap and flush interval
-----------------------------

The count of a group wraps silently after 2\ :sup:`32` updates, which takes
about 4.8 s of a single key at one row a cycle. The chip must flush the unit
at least every 4 s (3.6 x 10\ :sup:`9` core cycles) to keep every count
exact. The 64-bit sum cannot wrap before the count does.

ECOs
----

The ECO revision carries two functional changes on the routed databases of
the base revision. Floorplan, pins, power grid and clock tree are unchanged,
so the ECO views drop into the same place on the chip.

.. list-table::
   :header-rows: 1

   * - ECO
     - level
     - what changes
     - waits for
   * - allocator priority
     - top
     - Conflicts no longer go by fixed lane priority. One toggle flop
       alternates ascending and descending priority every cycle, so
       high-numbered sets are not starved under skewed keys.
     - approval by the query-engine group
   * - saturating sum
     - bank, all eight copies
     - The 64-bit sum saturates instead of wrapping. A sticky flag per bank
       is set at the first saturation and is carried in that bank's trailer
       (result bit 56).
     - the customer's overflow semantics

Each ECO adds at most 250 cells and moves at most 500 in its level. Its new
flops join existing clock leaves and scan chains, and it is proved equal to
its patched RTL.

Note that the overflow flag can never be set in practice. A sum saturates
only after more than 2\ :sup:`32` updates of at most 2\ :sup:`32` - 1 each,
but the 32-bit count of the same key has already wrapped silently by then. If
the chip flushes at least every 4 s, no sum can saturate and the flag stays 0.
If it flushes less often, the count of a busy key wraps after 4.8 s, before
its sum can saturate, and the flag does not report it. The customer's overflow
semantics should therefore say whether the flag is meant to cover the count
as well, which would be a different change than the one delivered.
