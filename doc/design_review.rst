Quelea-AGG design review
========================

The plan was reviewed before any design work, by reading it against the
Quelea-AGG requirements. The review worked concrete cases through the plan
step by step (areas and pin counts against the floorplan, timing budgets
across the hierarchy and the corners, the clock and power plans, and the
design's own hazards) and recomputed its budgets. Only faults that could be
shown with a failing case were kept. The plan was fixed for each of them, and
the fixes are part of the plan and of the Quelea-AGG interface.

A second review of the same kind, on the resets and the port budgets, added
DR-21 and DR-22.

Bench runs are named by their ``test`` plusarg. Own scripts are the project's
checks beside the sign-off command, and sign-off checks are named as the
command names them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix in the design
     - covered by
   * - DR-1
     - serious
     - A spill beat leaves bank 3's queue in the cycle in which another
       update is written, so two update credits fall due and
       ``upd_credit`` can carry only one. At about 0.009 lost credits a
       cycle the bank has none left within a microsecond, it is never
       granted again and ``row_tready`` stays low.
     - The bank counts the credits it owes and returns at most one a cycle.
     - Bench run ``test=spill_heavy`` (at least 20,000 updates a bank, then
       a flush whose totals must match). The Murphi message model checks
       credit conservation.
   * - DR-2
     - serious
     - With four-entry lane FIFOs and two rows between acceptance and the
       FIFO, a registered ``row_tready`` needs a fifth entry. Peak falls to
       0.8 rows a cycle and the sustained rate to 0.54.
     - Six-entry lane FIFOs, and ``row_tready`` reserves room for every row
       in flight.
     - Bench runs ``test=peak`` (``peak_rows_pct`` 100) and
       ``test=workload`` (``sustained_rows_pct`` at least 50), judged by the
       sign-off goals check.
   * - DR-3
     - serious
     - A flush beat follows a row that inserts a new key in bank 7. The
       lanes are empty from cycle 3, but bank 7 shows busy on ``ctl_idle``
       only from cycle 8, so the sweep can start before the write and the
       update is lost or turns up in the next flush.
     - The top waits until the lanes are empty, every bank's credits are
       home and the spill chains and the collector are empty. Only then is
       ``ctl_flush`` sent.
     - Bench run ``test=flush`` (a flush right after rows that insert new
       keys in every bank). The Murphi message model.
   * - DR-4
     - serious
     - Set 2's mask changes from d0 and d1 to d0 alone without a flush. Rows
       (5, 0, ...) and (5, 7, ...) then add into one entry, and the flush
       reports one total for two groups.
     - A beat that changes the masks or the number of active sets flushes
       the table first.
     - Bench run ``test=config`` (mask and set-count changes in mid-stream,
       totals checked per configuration).
   * - DR-5
     - minor
     - A trailer has no key, and a chain delivers its four banks in any
       order, so the collector cannot tell which bank a trailer's count and
       flag belong to.
     - Each chain stage tags its bank's beats with its position, and the
       collector adds the chain bit.
     - Every bench run with a flush checks each trailer's bank and entry
       count (mainly ``test=flush``).
   * - DR-6
     - minor
     - With one active set, a lane's second entry can take a bank before
       another lane's older update of the same key, so the order of a key's
       updates is not kept.
     - The claim was dropped. The order of a key's updates is free, as the
       interface's "Table and aggregation" section says.
     - The bench checks totals per key and never the order, in every run.
       The Murphi message model checks totals under any order.
   * - DR-7
     - serious
     - ``res_tready`` drops during a flush and a chain stage fills. With a
       registered ready on both sides the bank sees it one or two cycles
       late and sends an entry that it has already cleared, which is then
       lost or taken twice.
     - The spill port uses credits from a four-entry buffer in the chain
       stage.
     - Bench run ``test=backpressure`` (``res_tready`` low for long random
       stretches during a full-table flush). The Murphi message model.
   * - DR-8
     - serious
     - ``rst_noc_n`` is asserted alone for 1 us in mid-flush. The write side
       in reset reads as not full, the collector writes beats that are
       dropped, and the flush looks complete.
     - While either reset is active the write side reports full and the
       read side empty. Spill beats back up to ``row_tready``, and only the
       words already in the FIFO are lost.
     - Bench run ``test=reset_noc`` (in mid-traffic and in mid-flush, with a
       row offered in the first cycle after the reset).
   * - DR-9
     - serious
     - ASAP7 has no scan flop with a reset, so the reset synchronizers
       cannot be scan flops. A synchronously reset ``row_tready`` flop also
       stays high until the first edge after the reset asserts, and a row
       is taken while the intake is in reset.
     - The synchronizers use the asynchronous-reset flop, are bypassed by
       ``scan_mode`` and stay out of the chains. Every other flop has a
       synchronous reset. ``row_tready`` and ``res_tvalid`` are gated low by
       their reset as it asserts.
     - Own scan shift simulation (the synchronizers are the only flops
       outside the chains). Bench runs ``test=reset_core`` and
       ``test=reset_noc``. Own four-state reset simulation.
   * - DR-10
     - serious
     - The sum cannot overflow before the 32-bit count wraps, so the flag of
       the saturation ECO can never be set before a silent count wrap, which
       comes after about 4.8 s of one key at peak.
     - The interface states the longest interval between flushes. The ECO
       is built as asked and proved at the accumulate stage, and the
       integration notes raise the count wrap with the flag's meaning.
     - SBY proof of the saturating accumulate and the sticky flag, on
       smtbmc with z3.
   * - DR-11
     - minor
     - A flag on bits that only trailers use is constant 0 in the base RTL.
       Synthesis removes its path through the queues, chains, FIFO and
       output register, and the ECO would have to rebuild it across the
       clock crossing.
     - The flag sits on a bit that carries sum data in other beats.
     - Equivalence proof of the bank ECO, and sign-off of the ECO revision at
       both levels.
   * - DR-12
     - minor
     - Reversing the priority of 16 eight-way arbiters costs about 14 cells
       each, plus the toggle flop and its buffer tree, about 235 cells
       against the limit of 250.
     - Both arbitration stages derive their order from one priority
       function, so the patch stays under 200 cells.
     - Count at the first synthesis, kept in runs/. The sign-off frozen
       check of the ECO reports cells added and moved.
   * - DR-13
     - serious
     - The bank's tree adds about 220 ps at SS and 110 ps at FF. With the
       bank's clock pin treated as an ordinary leaf, about 1,090
       top-to-bank bits miss hold by 70 to 120 ps.
     - The top's tree is balanced to the bank's internal leaves, using the
       insertion delay that the bank publishes.
     - Own flat timing across the hierarchy at SS and FF, in both modes.
   * - DR-14
     - serious
     - With 16 candidates into the crossbar, 1,440 wires cross every output
       selector, and 1,570 wires meet the first cut of a 40 um spine that
       has 1,458 tracks.
     - A lane sends at most one entry a cycle, so the crossbar has eight
       inputs. The crossbar is bit-sliced, and the spine starts at 50 um and
       is sized by global routing.
     - Global route of the top with no overflow, with its congestion map in
       runs/.
   * - DR-15
     - minor
     - The top's flops alone come to about 8,500 and the eight masked merge
       sums to about 8,000 cells, so the top is near 25,000 cells, not
       18,000.
     - The plan expects about 25,000, and the first synthesis counts it.
     - Cell counts per level at the first synthesis, in runs/. The sign-off
       size check.
   * - DR-16
     - minor
     - The SRAM view blocks M4 too (0.1 to 8.26 um across), not only M1 to
       M3.
     - Only M5 and M6 cross an SRAM, and its pins escape on M4 into a logic
       channel.
     - Bank floorplan with the pin channels, and a bank global route with no
       overflow beside the SRAMs.
   * - DR-17
     - serious
     - Cells under the reserved M6 band are fed only by M5 from up to 26 um
       away and drop about 1.8%, against the bank's share of 1.2%.
     - The bank's M6 supply straps run through the band, and the band is
       made tall enough that its free tracks are still a third of the
       bank's M6 tracks.
     - Sign-off ir check of the bank (1.2%). Own check of the free M6 tracks
       in the band.
   * - DR-18
     - serious
     - In a 6-lane build at eight sets a row takes two cycles and lanes 2 to
       5 idle in the second, so peak is 0.5 rows a cycle instead of 0.75.
     - With fewer lanes than sets, the lanes take the next ``LANES`` updates
       across the row boundary, and the intake holds two rows.
     - Bench run ``test=peak`` with ``+lanes=6`` on a 6-lane build, recorded
       once in runs/.
   * - DR-19
     - serious
     - If ``row_tready`` dropped for a configuration beat in the cycle in
       which it is offered, it would depend on ``row_tuser``. That path has
       no time, because 610 ps in and 610 ps out already exceed the
       1,111 ps period.
     - Every beat is captured into the intake register, and a configuration
       beat is held there with ``row_tready`` low from a flop.
     - Sign-off sdc and slack checks of the ``row_*`` and ``res_*`` budgets
       in both directions, in the early run of every landing and in the
       whole run.
   * - DR-20
     - minor
     - With each ECO on a revision of its own, the pair that ships (the ECO
       bank inside the ECO top) is never signed off.
     - One ECO revision, with the allocator ECO on the top and the bank ECO
       on the bank. The ECO top is signed off with the ECO bank's views.
     - Sign-off of the ECO revision at both levels.
   * - DR-21
     - serious
     - A reset of one clock domain alone changes its FIFO pointer while the
       other clock keeps running. The read side can then see a stale word,
       or the write side a false full.
     - The reset handshake of the interface's "Resets" section. The side
       that is reset tells the other side through a synchronizer, the other
       side blocks its port and answers, and only then are both pointers
       cleared.
     - Bench runs ``test=reset_core``, ``test=reset_noc`` and
       ``test=reset_length`` (each reset alone and both together at the
       minimum length, asserted at every cycle offset of a FIFO transfer).
       The sign-off crossings check.
   * - DR-22
     - serious
     - ``row_tready`` must leave within 468 ps of the clock for its 610 ps
       output budget. Counted from the clock port, the top's tree, balanced
       to the banks' leaves, would use up most of that.
     - Port budgets count from the mean clock arrival at the registers,
       which is the sign-off convention. The tree's insertion delay is not
       part of the 468 ps, and the ``row_tready`` flop sits at the west
       edge.
     - Port budget checks of the whole sign-off run after the clock tree
       (sdc, slack and clocks).
