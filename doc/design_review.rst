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

A third review added DR-23 to DR-32. It covered two later changes: the
allocator's base revision, made for the priority ECO, and the supply grids of
both levels with the chip's M8 contract. It read the RTL, the flow and
sign-off settings, the scripts and the run records. Apart from a static
timing check of a few of the kit's cells (DR-24), it ran no flow, sign-off,
proof or simulation. The cases of DR-25 were worked by hand from the RTL. The
drops and currents of DR-28 and DR-32 come from a nodal solution of the
planned grid. The fixes of these ten findings are proposed and not yet made.

DR-33 came with the specification of ECO 3 in release 1.2. It lists the
cases that the new change must settle, each with its proof or test.

DR-34 to DR-40 came with the bank's contract at its own ports in release
1.3 (the interface, section "Bank interface"). Until then every bank design
was tested through the top's bench, so the bank's inputs only ever saw what
the top's logic sends. Each row names the run of the bank's own bench
(``agg_bank_tb``) that holds the bank to that part of the contract.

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
     - Own chain check of the final layout of each level and revision (the
       synchronizers are the only flops outside the chains, and no chain
       ends on a first stage) and own scan shift simulation of each final
       netlist, the top with its banks (``make check-chains-final``,
       ``make scan-shift-final``). Bench runs ``test=reset_core`` and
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
       smtbmc with z3. Own bench run ``make bench-wide-sums`` on preloaded
       entries, and ``make bench-mutant-sums``.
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
   * - DR-23
     - serious
     - The allocator's RTL was changed after the freeze at b27e86c (both
       orders and a tie-low select), although the ECO rules keep the frozen
       RTL and scripts so that make rebuilds the frozen database. The base
       top grows by 701 cells (53,254 against 52,553) that serve no function
       of the base, and the ECO is then counted as a flop and two gates
       against it, where the same change on the frozen top needed about 700. The bank's
       grid and clock tree and the top's grid also changed after the bank ECO
       was signed off on the earlier bank. The record "RTL freeze" still says
       that the ECOs change the RTL only as patches.
     - The new revision becomes the frozen base by record. The RTL freeze
       record, the README and the hand-off name it and its 701 extra cells,
       both base levels are built and signed off again, and both ECOs are run
       again on the new databases. Whether the customer accepts ECO logic
       moved into the base is stated in the integration notes.
     - ``make equiv-alloc-base`` (the new base equals b27e86c). Sign-off of
       both base levels and of the ECO revision on the new databases, none
       run yet.
   * - DR-24
     - serious
     - Static timing takes the tie cell's output as a constant (its Liberty
       function is "0") and disables every arc that the constant makes
       insensitive. On the kit's cells, an AO22 with one input tied low
       through TIELOx1 gave no path through that input, and
       ``report_disabled_edges`` listed it as ``constant A2=0``. In the base
       the descending-order logic and the select are therefore untimed in
       synthesis, in every repair of the layout and in sign-off, and never
       sized. The base's slack bounds nothing in the ECO, whose earlier
       layout run missed by 282 ps in this cone (at the lane FIFOs' clock
       gate enables). The function of the descending logic is unchecked too,
       because both equivalence proofs see the select at 0, scan cannot set
       it and no mutant lies in it. Synthesis may simplify it under the
       constant, and the ECO top's proof, after the layout, would be the
       first to notice.
     - The select comes from a kept register that holds 0 instead of the
       tie (52,633 cells in the record "Allocator base revision for the
       priority ECO"). Timing then sees both orders, the flop already sits on
       a clock leaf and in a chain, and the ECO changes only its D input. The
       proof against b27e86c then needs that register held at 0.
     - Missing. An equivalence proof of the base netlist, synthesized and
       placed, with the select opened into a free input, against the patched
       RTL with ``descending`` opened the same way. Setup and hold in the ECO
       revision's sign-off, today the only timing of this logic.
   * - DR-25
     - serious
     - Two cases keep an update waiting for as long as the traffic lasts.
       (1) At eight sets, sets 0 and 7 (lanes 0 and 7) each carry one hot
       key, both keys hash to bank b, and rows come at half of peak or more.
       Lane 0 takes bank b in every ascending cycle and lane 7 in every
       descending one, so an update of sets 1 to 6 for bank b stays at the
       head of its lane. Younger entries of that lane leave through the
       second stage, so the lane never fills and rows keep being taken.
       (2) A hot key that is the third key of its index pair spills on every
       update, and its bank's credits come back only as its partials leave.
       The chain stage loads its output register only while it is empty, so
       it forwards the bank's beats at most every second cycle, every grant
       to that bank falls on the same value of the toggle, and that bank
       keeps one fixed order. The ECO revision's interface says that the
       high lanes are then not held back behind the low ones.
     - The alternation is the one that the requirements give, so the text
       changes. The ECO revision's interface states what alternation
       guarantees (the lowest and the highest contender for a bank with a
       credit win within two cycles) and these two cases, and the
       integration notes put them before the group that approves the ECO.
       The interface also drops "starting with the lowest after a core
       reset", which a testbench cannot use, because the reset synchronizer
       leaves the parity of every later cycle uncertain by one.
     - Missing. A bench run on the ECO revision with both cases that reports
       the longest wait of each set. A bound taken from the six-entry lane
       FIFO does not hold, because the second stage lets younger entries
       pass a lane's oldest.
   * - DR-26
     - serious
     - The bench checks totals per key, and the interface leaves the order
       free, so no bench run fails if the patched RTL never alternates. A
       mutant that makes ``lane_beats`` ignore ``descending`` survives every
       committed run, and the ECO top's equivalence proof only shows that its
       netlist matches the patched RTL. The bench has not run on the ECO RTL
       of the new base either (lint and synthesis only).
     - The ECO revision's bench checks the order that its interface states.
       When two lanes contend for one bank with a credit in two consecutive
       cycles, the winners follow the toggle.
     - Missing. The bench of ``signoff/quelea_agg_eco.toml`` with such a
       check, run on the ECO RTL of the new base, and a mutant in
       ``lane_beats`` that it must be seen to kill.
   * - DR-27
     - serious
     - The top's sign-off does not feed its grid at the contract's
       crossings. ``signoff/quelea_agg.toml`` and
       ``signoff/quelea_agg_eco.toml`` still hold the 28 points a net of the
       earlier 10.8 um grid (VDD at x = 26.276 + 54 k um). On the present
       grid 11 of their 14 columns lie 0.47 to 3.0 um from the centre of the
       nearest 0.544 um strap of their net, off the wires where sign-off
       wants its sources. ``make supply-points`` writes the 3,924 crossings a
       net to ``signoff/quelea_agg.supply.toml``, which no configuration
       includes, and no sign-off target depends on it.
       ``signoff/agg_bank_eco.toml`` includes no supply points, so the ECO
       bank is fed along its whole straps. The integration notes say that
       sign-off feeds the top at the crossings and that runs/ holds the
       current of each. No run exists on the present grids, and the bank's
       1.05% in the README was measured on its earlier 0.288 um straps.
     - Both top configurations include the generated points, the bank ECO's
       configuration includes the bank's, and the sign-off target of every
       level depends on ``supply-points``. The README and the pending row
       take the figures of the first runs on the present grids.
     - Sign-off ir checks of the bank (1.2%), the top (0.8%) and both ECO
       levels on the present grids. None has run.
   * - DR-28
     - serious
     - The top's share has no margin. A nodal solution of the planned grid
       (M6 at 0.38 and M7 at 0.401 ohm a square, 49 V6 cuts of 8.2 ohm at
       each crossing, ideal M8 at the contract's crossings, and 9.64 mA drawn
       at the middle of each of a bank's ten VDD straps, as the top's
       sign-off draws it) gives 5.67 mV at the worst strap of a north bank
       and 5.60 mV in a south bank. That is 0.81% and 0.80% against 0.8%,
       before the top's own cells draw anything. The plan says that the M7
       part stays under the third of the budget left for it. Both strap
       widths are already the last entry of their width tables.
     - The bank is measured on its present grid first. If its ten wide
       straps leave it well under 1.2%, the plan moves part of the bank's
       share to the top. Otherwise each M7 group over the banks needs a
       fourth pair, or the chip a denser M8.
     - Sign-off ir check of the top once DR-27 is fixed, and of the bank on
       its present grid.
   * - DR-29
     - minor
     - The M6 band is sized by counting the tracks whose centre lies more
       than 0.048 um (the minimum spacing plus half a wire) outside each
       strap. Beside a 0.544 um strap the M6 spacing table asks 0.072 um,
       so a track must lie 0.088 um outside it. The present bank's band then
       holds 280 usable tracks instead of 283, 33.0% of 848 against the
       third that the requirements keep for the top. The own check counts
       the same way and passes.
     - The power grid script and the own check take the spacing for the
       strap's width from the layer's spacing table. The band then reaches
       22.13 um instead of 21.94 um.
     - Own check ``check-floorplan-bank`` (``m6_band``), which must be seen
       to fail once on the present bank.
   * - DR-30
     - minor
     - Each M7 group is six 0.544 um straps 0.072 um apart, 3.62 um of every
       9.984 um, and signal wires keep 0.072 um from them. On the present
       top grid the 218 straps block 2,181 of the 5,778 M7 tracks (37.7%),
       not the 25% in the plan. The same change moved nets of 50 um or more
       onto M4 to M7, so the 5% of M7 that the top's signals used in the last
       pass no longer holds either.
     - The plan's figure is corrected, and the top's global route on the
       present grid decides whether M7 has room.
     - Global route of the top with no overflow, with its congestion map in
       runs/. Not run on this grid.
   * - DR-31
     - minor
     - The contract asks for M8 straps at least 1.0 um wide, a VDD and a VSS
       strap every 2.7 um. By the M8 spacing table a 1.0 um wire needs
       1.0 um to any wire that runs beside it for 1.8 um or more, so no chip
       wire can run along M8 over the unit, and straps wider than 1.7 um
       break the spacing between the two nets. The contract says neither,
       and it gives no current (0.80 A a net at 561 mW and 0.7 V, 96 mA into
       each bank).
     - The contract gives the width as 1.0 to 1.7 um, says that M8 over the
       unit carries only these straps, and gives each net's current and the
       current of a V7 array (about 0.2 mA at 3,924 crossings a net).
     - No run of the unit can check the chip's side. The integration notes
       are checked against the technology LEF's M8 rules whenever the
       contract changes.
   * - DR-32
     - minor
     - Current density is checked at neither level. Sign-off leaves the
       current of each segment in its ir files without judging it, the kit
       states no limit, and no own check reads them. In the top's model the
       nodal solution of DR-28 puts up to 6.4 mA on a 0.544 um M6 segment
       (11.7 mA per um of width), 4.9 mA on an M7 segment and 4.8 to 5.4 mA
       through one V6 array (about 0.1 mA a cut). Spread over a bank's 210
       VDD crossings, as the bank's own check feeds it, it is about 0.46 mA
       an array.
     - The integration notes state that current density is not checked and
       give the current per strap and per via array from the first runs on
       the present grids, so that the chip can hold them to its own rules.
     - None. The ir check's current files of those runs give the figures.
   * - DR-33
     - serious
     - ECO 3 holds a count at 2\ :sup:`32` - 1. A bank that saturates only the
       count written into the arrays, while the history register takes the
       wrapped total, passes every test that crosses the bound on the written
       path, because the second of two updates of one entry in consecutive
       cycles takes its count from the history register. The outcome was not
       given for a total of exactly 2\ :sup:`32` - 1, for an update of a count
       already there, or for a saturation in the cycle of a trailer or in a
       flush.
     - The interface (section "ECO 3 revision: saturating count") gives each
       outcome. A total of exactly 2\ :sup:`32` - 1 is kept and sets no flag,
       as the sum does at 2\ :sup:`64` - 1. A count at the bound stays there
       and sets the flag again. The second of two back-to-back updates,
       merged counts included, adds to the count that the first one left,
       saturated or not. No saturation can fall into a flush, and in the
       logic one in a trailer's cycle is kept for the next trailer. The
       patch saturates the one result that the history register, both count
       arrays and the spill entries take, and ORs the count's carry into
       the flag.
     - Proof ``make eco3-bank-proof`` (task ``count`` of the saturating
       stage's SBY proof, smtbmc with z3): the count written, and that of a
       partial or an entry, equals the exact total clipped to
       2\ :sup:`32` - 1 from either operand (exact bound, count at the
       bound, crossing on the written and the forwarded path), never falls
       below the operand, and the history register holds the last count
       and sum written. The flag equals a record of saturated sums and
       counts since the last trailer or reset, a saturation in the
       trailer's cycle counted for the next. ``make eco3-proof-mutants``
       sees it fail on a flag without the count term, a history register
       that takes the wrapped count, and a count held at
       2\ :sup:`32` - 2. Test: the count rounds of bench run
       ``test=wide_sums`` (``make bench-wide-sums``) on the ECO 3 revision
       (counts landing on the bound, at it and crossing it, on both paths
       and with merged updates, a saturation after a trailer, and a core
       reset), with the base and ECO revisions wrapping.
       ``make bench-mutant-count`` sees the run fail on the same three
       faults in the RTL, and on a flag that no longer clears at a
       trailer (since release 1.2's ECO 3 top run). A saturation inside a flush or in a trailer's own
       cycle cannot be reached at the ports and rests on the proof.
   * - DR-34
     - serious
     - The bank's reset is registered, so it ends one edge after ``rst_n``
       rises. A spill credit sampled at that edge, left over from a chain
       stage that is reset in the same cycle, would give the bank a fifth
       credit if the port register took it, and a fifth beat could then
       overrun the chain stage's four-entry buffer.
     - The interface gives the window in which every input is ignored
       (edge 1 after ``rst_n`` falls up to edge 1 after it rises), the
       window in which the top sends no update or flush (until
       ``ctl_idle`` first rises), and that a later spill credit answers
       only a beat sent after the reset.
     - Bench runs ``test=reset`` (``rst_n`` alone in mid-traffic, with
       updates, spill credits and flushes offered in the window up to its
       last edge, the first update in the cycle after ``ctl_idle`` rises,
       and at most four beats sent with credits held back) and
       ``test=reset_min``.
   * - DR-35
     - moderate
     - The minimum length of ``rst_n`` at the bank was given only at the
       top's ports (16 cycles of each clock).
     - The bank needs one edge at which ``rst_n`` is sampled low, and its
       outputs are low from edge 2 after ``rst_n`` falls, from any start
       state.
     - Bench run ``test=reset_min``, and gate-level simulation of every run
       from random starts (sign-off's gatesim check).
   * - DR-36
     - moderate
     - The edges of ``upd_credit`` were given only as a loop of eight
       cycles, so a top that counts credits could not be checked against
       them.
     - An update placed in a way returns its credit at *t* + 2, a partial
       at the edge at which it is sent, and credits that fall due together
       are paid one a cycle.
     - Every run checks ``upd_credit`` at every edge against the bench's
       count of what the bank owes, which takes one credit for each update
       placed and one for each partial sent, so two falling due together
       are checked wherever a run makes them.
   * - DR-37
     - serious
     - The top's drain counts on ``ctl_idle``, but the interface did not
       give the edge at which it rises after the last update, after the
       last spill credit or after a flush.
     - The interface gives the exact condition for ``ctl_idle`` at every
       edge and a table of its edges.
     - Every run checks ``ctl_idle`` at every edge from edge 2 after
       ``rst_n`` falls.
   * - DR-38
     - moderate
     - What the bank does with an input in each state (valid clear, idle,
       updates in flight, flush sweep, trailer waiting for room) was not
       written down, nor what the top must not send then.
     - A table of inputs by state, and the rules for the top as conditions
       on the edge at which an input is sampled.
     - The bench sends only what the rules allow and checks every output.
       Runs ``test=flush`` (a flush after partials have left and while
       their spill credits are out, one with none, and one of an empty
       table) and ``test=random``.
   * - DR-39
     - moderate
     - The order and timing of the flush beats and the trailer's fields
       were not given at the bank's ports.
     - The sweep sends positions 0 to 255 (way 0 before way 1 of each
       index), one a cycle while the queue has room, and the trailer
       carries the number of entries sent and the flag.
     - Runs ``test=flush``, ``test=workload`` and ``test=random``
       compare every beat with the bench's reference table.
   * - DR-40
     - moderate
     - The sums and counts cannot reach their bounds from the bank's ports
       in a run of the bench's length.
     - The bank's bench checks in every revision that nothing saturates
       and that no trailer's flag is set below the bounds. The bounds
       themselves stay with the preloaded runs.
     - Every run of the bank's bench; ``make bench-wide-sums`` and
       ``make bench-mutant-count`` for the bounds (DR-33).

Status of DR-23 to DR-32 after the closure pass:

* DR-23: the allocator's base revision is the frozen base by record (the
  record "RTL freeze", commit 7614db6), now 80 cells over the frozen RTL in
  its register form. Both base levels were rebuilt on it and signed off again
  in whole runs, and both ECOs were made again on the new databases.
* DR-24: fixed at the cause, and the function is proved on the base. The
  select is a register that loads 0, so the descending paths are timed in
  the base, and ECO 1 only changes the register's input. ``make
  equiv-alloc-open`` proves the base top's synthesized and placed netlists
  equal to the patched RTL with ``u_allocator.descending`` cut on both sides
  and driven from a free input, and a copy of the patched RTL with one
  descending comparison changed fails both proofs (the record "Allocator
  base revision for the priority ECO"). The toggle itself is proved by the
  ECO top's equivalence (``make eco-top-equiv``). The routed base netlist
  was not proved with the select opened.
* DR-25: the ECO revision's interface states what alternation bounds and
  what it does not (a middle lane between two persistent contenders, an
  all-spilling burst). Bench run ``test=skewed`` reports set 7's share
  (4.2% on the base, 16.7% on the ECO revision) and, under
  ``+revision=eco``, checks that neither of two contending sets is overtaken
  by more than one update of the other. ``make bench-waits`` reports the
  longest wait of each set in both cases and a half-peak form of the first,
  on both revisions (the record "Allocator order: longest waits and the
  fixed-order mutant"): sets 1 to 6 wait up to 403 cycles on the ECO
  revision, against at most 19 on the base, so no bound holds for them, as
  the finding says. The interface keeps "starting with the lowest after a
  core reset", because the reset value of the toggle is specified together
  with the synchronizer's two edges. The run also showed that set *s* keeps
  lane (*s* + *k*) mod 8 rather than lane *s*; the interface now says so.
* DR-26: the same skewed run fails the base revision under
  ``+revision=eco``, and ``make bench-mutant-order`` shows that it kills a
  ``lane_beats`` that ignores ``descending``, as does the wait bench's order
  check. The order check of the fix lives in that bench, not in sign-off's,
  whose files were frozen for the release runs.
* DR-27: fixed. Both top configurations and the bank's include the
  generated supply points, ``make supply-points`` writes them, and the ir
  checks of the present grids read 0.74% for the bank and 0.54% (VDD) and
  0.41% (VSS) for the top on its first layout of this grid. No sign-off
  target depends on ``supply-points``; the files are committed and were
  written again from each final layout.
* DR-28: measured. The top's drop is 0.54% against 0.8%, and the bank's
  0.74% against 1.2%; the shares were not moved.
* DR-29: fixed. The grid script and the own floorplan check take the
  spacing beside each strap from the spacing table. The check failed on the
  earlier bank (280 tracks), and the rebuilt band is 22.13 um with 283
  tracks free.
* DR-30: the plan gives 38% of the M7 tracks, and the top routes with no
  overflow and no router fault.
* DR-31: the contract gives M8 widths of 1.0 to 1.7 um, says that M8 over
  the unit carries only these straps, and gives the unit's current.
* DR-32: the integration notes say that current density is not checked and
  give the currents that the ir check reports; no own check reads them.

The third review found no fault in the strap widths (0.544 um is in the M6
and M7 width tables, 0.288 um and 0.12 um in those of M6 and M5), in the
spacing between straps (0.072 and 0.096 um, where the tables ask 0.072 um),
or in the V6 arrays (7 x 7 cuts at 46 nm spacing on each 0.544 um crossing,
3,360 of them over the banks, where the rule deck asks 45 nm). The bank's
supply points, written again from its present layout, match the committed
file. In the base the select cannot be 1, because the tie cell is a constant
that scan cannot load, and the four-state reset check now reads the kit's
model of it. The new flop of the ECO joins the nearest ungated ``clk_core``
leaf and the chain of its nearest scan flop, and the top keeps free sites
beside the tie cell.

The third review did not run the design to confirm its findings, did not
compare the resistances with the kit's extraction rules (it used the plan's
figures), did not run the rule deck on the new grids, and did not review how
the ECO script places and repairs the new cells.
