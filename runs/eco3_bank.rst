ECO 3 in metal: the saturating count on the spares of the ECO bank
===================================================================

ECO 3 holds a count at 2^32 - 1 and adds the count to the overflow flag
(interface, "ECO 3 revision: saturating count"). It was made on the routed
ECO bank of release 1.2 (the bank re-laid with spares, then ECO 2) by
``make eco3-bank`` (``eco/count_eco.tcl``), with no cell added, removed,
moved or resized.

Run of 2026-12-25, commit de9a916 with the layouts of that session
(``build/eco3/agg_bank``):

::

   eco3: forward select from eco_saturate_net_7 (261.6 ps) and a spare inverter on it
   eco3: flag takes the count's carry behind eco_saturate_158, with the write term on B
   eco3: 60 spares used
   eco3: 199 nets routed again
   eco3: 7775 wires held
   eco: added 0 removed 0 moved 0   (eco/count.py against the ECO bank)

The logic is the trial's (record "ECO 3 trial: saturating count with new
cells"), on spares of the count cluster: 16 OR4x1 and 2 OR3x1 find a zero
among count bits 4 to 31 on the QN pins of both operand registers, 2 AO22x1
select the forwarded or the read operand, a NOR3x2 makes the carry with bit
4 of the total, 4 BUFx6f fan it out, 31 OR2x2 (LVT) and one AND2x2 (LVT)
with an INVx2 on the carry saturate the 32 bits, and an AO21x1 adds the
count's carry to the flag at its D pin. One more INVx2 makes the
complement of the forward select from an inverter behind the forward
register. Every count bit's eleven loads were traced back to one adder
output; bit 1 leaves the adder as a complement and takes the AND.

Three things went wrong on the way and were fixed before this run:

* The detailed router rerouted 131 nets that it was not asked to touch,
  five clock nets among them (``eco/masks.py`` failed on it). Every other
  net's wire is now taken off while the router runs and stands in as fixed
  special wiring, and goes back unchanged.
* A count bit whose adder output had a strong driver (an AND2x6 with nine
  loads) left an OR2x2 with a 281 ps slew. The cluster's gates were then
  sized from the trial, low-threshold and x2, with two x4.
* The select's complement first came from a buffer on the forward
  register's QN, which is on the bank's worst path, and cost the sum's
  path 12 ps in the flow's timing. It now comes from a spare inverter
  behind an inverter with 262 ps of slack.

Masks and clock
---------------

``make eco3-bank`` ends with ``eco/masks.py``, which compares the ECO
bank's DEF with the ECO 3 bank's, layer by layer:

::

   masks: changed V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 M6; unchanged
   masks: 199 clock nets, 0 changed
   masks: PASS

Only the 199 rerouted nets changed. The 32 count nets are routed again
whole, and 20 of them end on M6, so the masks of M1 to M6 and V1 to V5
change; the base layers, the supply grid and every clock wire do not. To
keep M5 and M6 the router would have to edit the count nets in part, which
it cannot. The published clock insertion of the ECO 3 bank's views equals
the ECO bank's within 0.54 ps (``scripts/view_insertion.py``, tolerance
1 ps): the tree's wires are the same, and the new wires beside them add
coupling.

::

   insertion SS max_clock_tree_path: 167.97 to 212.62 ps, largest difference 0.54 ps (at most 1.00)  PASS
   insertion FF max_clock_tree_path: 111.51 to 134.56 ps, largest difference 0.35 ps (at most 1.00)  PASS

The check fails on the base and ECO banks' views (1.73 ps at SS), whose
trees differ by ECO 2's flag flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO bank
     - ECO 3 bank
   * - setup at SS, flow's timing
     - +17.0 ps
     - +16.3 ps
   * - setup at SS, sign-off
     - +29.0 ps
     - +28.4 ps
   * - hold at FF, sign-off
     - +13.4 ps
     - +13.4 ps
   * - power
     - 67.81 mW
     - 67.81 mW
   * - equivalence with the patched RTL
     - equivalent
     - equivalent (``make eco3-bank-equiv``)
   * - spares left in the count cluster
     - 107 gates and 2 flops
     - 47 gates and 2 flops

The worst path stays the sum's, which lost 0.7 ps through the coupling of
the rerouted count nets. The count's own paths, timed in OpenSTA at SS on
the ECO 3 bank's netlist with sign-off's extraction (``SS.spef`` of its
run) and the bank's functional SDC, keep more than the trial asked for
(37 ps at sign-off):

.. list-table::
   :header-rows: 1

   * - path
     - slack at SS
   * - count write data, through the adder and the bit's gate (bit 31)
     - +56.3 ps
   * - carry to the count write data (ones, select, NOR3, buffer, OR)
     - +156.1 ps
   * - count loop into the history register
     - +123.9 ps
   * - count's carry into the overflow flag
     - +58.1 ps

Sign-off's run of the ECO 3 bank passed every check but one: its mutants
caught 25 of 30 against 26. Survivor 1 holds the forwarded count's
saturation off (``history_count_ones`` stuck at 0) and shows only on a
count within 16 of 2^32. The own run ``make bench-mutant-count`` kills the
same fault (the forwarded count wrapping) on preloaded counts. The other
four survivors are the ECO bank's, masked at the top by the credit
handshake. Three ways to kill survivor 1 within sign-off's bench were
weighed, and none can stand:

* Reaching the bound with rows. A count grows by at most 8 an update, so
  it takes about 5 x 10^8 updates of one key, against the 40 s that all of
  the bench's runs share (about 10^6 cycles).
* Preloading the register files from sign-off's bench, through a bench
  module bound into each instance of the RTL model. It was written and ran
  in the own wide-sums run, and withdrawn before any sign-off run:
  sign-off's design check refuses a bench that reaches inside ``dut`` or
  uses ``bind`` (record "Bench: wide sums and the overflow flag", section
  "Preload mechanism"), and the run would have been the bench's
  thirteenth, over the twelve allowed.
* Giving sign-off the bench's register file model, which can be preloaded,
  in place of the RTL model. That changes the mutant draw, as release 1.1
  showed for survivor 19, and the draw is not changed to remove a survivor.

The other four survivors were weighed at the bank's own ports as well, by
reading the RTL against the interface (section "Bank interface": its
ports, update and spill credits, flush and drain), not by a run:

* 5 (``spill_credit`` not reset) and 19 (bit 0 of the spill credits stuck
  in ``credits != 4``) change an output only if ``spl_credit`` is high
  during reset or a fifth spill credit comes back; the chain stage, reset
  with the bank, sends neither.
* 13 (bit 3 of the owed update credits left out of ``credits_owed``) needs
  eight credits owed. The count grows only in a cycle in which an update is
  placed and a partial leaves the bank together, so while it stands at
  eight that partial's spill credit is not yet home and ``ctl_idle`` stays
  low either way.
* 11 (``busy`` missing the write in B2) raises ``ctl_idle`` one cycle
  earlier after the last update, in the cycle after B2, when the write at
  the end of B2 has been made. Nothing is then in flight, so the earlier
  rise still meets the interface's ``ctl_idle``; a bench that caught it
  would test the RTL's extra cycle of margin, not the specification. The
  top's eight-cycle drain hides it as well.

None of the four is therefore a gap that a bench written from the
specification can close, at the top or at the bank's own ports.

The item stands in ``signoff/pending``, so ``agg_bank-eco3`` ends in
SIGNOFF OPEN and fails a release run.

The ECO 3 top
-------------

``quelea_agg-eco3`` is the ECO top's layout with the ECO 3 bank's views and
GDS. After the top was laid out again with split clock leaves (commit
ccfc1f8) and ECO 1 was remade on it, its recorded whole run gave:

::

   signoff run signoff/quelea_agg_eco3.toml -j 10 --record --out build/eco3/signoff/quelea_agg
   SIGNOFF OPEN quelea_agg-eco3 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

with setup +20.9 ps at SS, hold +10.6 ps at FF, 565.2 mW and an IR drop of
0.54% (VDD) and 0.41% (VSS). Its only open check is levels, which reads the
ECO 3 bank's run (``build/eco3/signoff/agg_bank/report.json says OPEN``).

Its mutant check passed with three survivors (27 of 30): 19 and 24 are the
base top's, and 28 holds the clear of the ECO 3 bank's flag at a trailer
(``'push && kind == KIND_TRAILER'`` stuck at 0), the fault of the ECO top's
survivor 26 at ECO 3's line. The own run ``make bench-mutant-count`` now
applies it too (``tests/cases/count_flag_clear_stuck.patch``) and kills it:

::

   count_flag_clear_stuck killed: BENCH FAIL trailer of bank 3 in period 4 has overflow flag 1 (at 1831417)
