ECO 3 in metal: the saturating count on the spares of the ECO bank
===================================================================

ECO 3 holds a count at 2^32 - 1 and adds the count to the overflow flag
(interface, "ECO 3 revision: saturating count"). It was made on the routed
ECO bank of release 1.2 (the bank re-laid with spares, then ECO 2) by
``make eco3-bank`` (``eco/count_eco.tcl``), with no cell added, removed,
moved or resized.

Run at commit cd9290b (2026-12-25, after the release), with the ECO bank of
release 1.2 (``build/eco3/agg_bank``):

::

   eco3: forward select from eco_saturate_net_7 (261.6 ps) and a spare inverter on it
   eco3: flag takes the count's carry behind eco_saturate_158, with the write term on B
   eco3: 60 spares used
   eco3: 179 nets routed again whole, 20 parts of 20 nets with wire above M4
   eco3: 7775 wires held
   eco3: round 1 routes 1 nets of faults again
   eco3: spare_count_tie46_low keeps 10 dead ends: it has one pin left, and its wire above M4 stays
   eco3: wiring check: 1 nets with dead ends, no other fault
   eco: added 0 removed 0 moved 0   (eco/count.py against the ECO bank)

The release's layout (release commit 19bfc14) was made by the script's
earlier form, at commit de9a916, which routed every net whose pins changed
again whole and on every signal layer ("Masks and clock" below). Its
netlist is byte for byte the one above.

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

Three things went wrong on the way and were fixed before the release's run:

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
bank's DEF with the ECO 3 bank's, layer by layer. The release's layout
(script at de9a916) read:

::

   masks: changed V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 M6; unchanged
   masks: 199 clock nets, 0 changed

A comparison of the two DEFs net by net, made after the release, found
that M5 changed in 71 nets and M6 in 20, and that 51 and 18 of them only
gained wire there: the router had laid new wire on them. Only 20 of the
199 nets had wire above M4 before: the nets of 14 count bits (from the
adder's output to the eleven loads), the forward register's inverter
output and the sum's carry term, which gain pins, the flag's next-state
net, which gets a new driver, one register output and two tie nets of the
cluster, which lose pins.

Since commit cd9290b the script keeps the masks above M4
(``eco/upper_wire.tcl``):

* Every net routed again is held to M4 and below (global routing on M2 to
  M4, the detailed router's top layer M4).
* A net whose wire reaches above M4 keeps that wire, its trunk, as it is.
  Its wire below M4 falls into parts that the trunk joins. A part whose
  pins stay is kept as it is. A part that loses or gains a pin is routed
  again as a net of its own, with its pins and a pin on M4 where the trunk
  comes down; a new driver takes the place of the lost one (the OR2 of a
  count bit takes the adder output's part). Patches on a trunk via and the
  one M4 wire that ends on it stay, so the metal round the via keeps its
  shape, and the part's pin is then at that wire's other end.
* After routing, the parts' wires and the kept elements become the net's
  wire again, joined at points: a routed wire that passes over a joining
  point is split there, and a routed element equal to a kept one is left
  out.
* The whole joined bank is then checked by the router's rule check, which
  routes nothing (only the markers between two register files may stand,
  as at the route step), and by the wiring check for opens, dead ends,
  rings and joints by metal alone, where only a net left with fewer than
  two pins may keep dead ends. ``spare_count_tie46_low`` loses all four
  spare inputs that it tied; its tie cell keeps its wire, M5 included, and
  its 10 dead ends.

::

   masks: changed V1 M1 V2 M2 V3 M3 M4; unchanged V4 V5 M5 M6
   masks: 199 clock nets, 0 changed
   masks: PASS

So ECO 3 now needs new masks for M1 to M4 and V1 to V3 of the bank, seven
in place of eleven.

.. image:: ../doc/images/agg_bank_eco3.png
   :alt: the 199 changed nets of ECO 3 over the bank: wires on M1 to M4 by layer, kept wires on M5 and M6 in white

The picture (``make eco3-picture``, ``eco/eco3_picture.py``, from the two
DEFs of the run above) draws the 199 changed nets over the bank: M1 blue,
M2 green, M3 red and M4 orange, and their wires on M5 and M6, which stay,
in white; grey boxes are the six register files and the magenta box the
count cluster. Four forms were tried on a copy of the start before
this one, and one with a lower top layer after it, each in about 25 s and
each read from ``eco/masks.py`` and the router's report, not by a sign-off
run:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - top layer M4 for the whole change
     - the 20 nets with wire above M4 were routed anew (the router does so
       with wire above its top layer), so M5 and M6 still lost wire
   * - their wire kept, top layer M6, global routes on M2 to M4
     - the router still laid new wire on M5 and M6 (91 and 30 nets)
   * - the trunk as the net's fixed wiring, the parts' wire below left on
       the net
     - the router routed the net anew below M4, apart from the trunk; the
       trunk's vias kept bare M4 landings (84 minimum-area markers)
   * - parts as nets of their own, pin where the trunk comes down
     - V4 to M6 unchanged; left an end-of-line and a corner spacing marker
       at a trunk via whose M4 wire the router had turned round, and then
       two joints by metal alone where a routed wire passed over a joining
       point; both are mended in the script's form above
   * - the script's form, with M3 as the top layer (M4 and V3 kept too)
     - 58 nets reach above M3; after three rounds of faults the rule check
       still found 7 markers on M2 and M3 and the wiring check 29 dead
       ends on nets with pins: not taken, so M4 stays the top layer

Both checks of the joined bank were seen to fail on a bad input: a copy of
the script whose join does not split a routed wire at a joining point
stopped at the rule check (``eco3: routing faults remain on 2 nets``, two
Overlap markers on M4 on ``_03524_`` and ``eco_saturate_net_7``), and a
second copy that went on past it stopped at the wiring check (``eco3:
wiring fault Overlap on _03524_``).

The published clock insertion of the ECO 3 bank's views equals the ECO
bank's within 0.09 ps at SS and 0.07 ps at FF (``scripts/view_insertion.py``,
tolerance 1 ps; the release's layout: 0.54 and 0.35 ps): the tree's wires
are the same, and fewer new wires run beside them.

::

   insertion SS max_clock_tree_path: 167.97 to 212.62 ps, largest difference 0.09 ps (at most 1.00)  PASS
   insertion FF max_clock_tree_path: 111.51 to 134.56 ps, largest difference 0.07 ps (at most 1.00)  PASS

The check fails on the base and ECO banks' views (1.73 ps at SS), whose
trees differ by ECO 2's flag flop.

Results
-------

Sign-off's recorded run of the ECO 3 bank on the layout of commit cd9290b
(``make signoff-eco3-bank RECORD=agg_bank-eco3``, 11 min with 14 jobs):

::

   SIGNOFF OPEN agg_bank-eco3 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO bank
     - ECO 3 bank, release (19bfc14)
     - ECO 3 bank, cd9290b
   * - setup at SS, flow's timing
     - +17.0 ps
     - +16.3 ps
     - +16.9 ps
   * - setup at SS, sign-off
     - +29.0 ps
     - +28.4 ps
     - +29.0 ps
   * - hold at FF, sign-off
     - +13.4 ps
     - +13.4 ps
     - +13.3 ps
   * - power
     - 67.81 mW
     - 67.81 mW
     - 67.81 mW
   * - wire length (sign-off)
     -
     - 68,425 um
     - 68,595 um
   * - masks changed
     -
     - M1 to M6, V1 to V5
     - M1 to M4, V1 to V3
   * - equivalence with the patched RTL
     - equivalent
     - equivalent
     - equivalent (``make eco3-bank-equiv``; same netlist)
   * - spares left in the count cluster
     - 107 gates and 2 flops
     - 47 gates and 2 flops
     - 47 gates and 2 flops

The worst path stays the sum's. The count's own paths were timed by
``eco/count_paths.tcl`` in OpenSTA at SS, on each run's netlist and
sign-off's extraction (``parasitics/SS.spef``) with the bank's functional
SDC:

::

   NETLIST=RUN/layout/final.v SPEF=RUN/parasitics/SS.spef LIBS="SS Liberty files" sta -no_init -exit eco/count_paths.tcl

.. list-table::
   :header-rows: 1

   * - path
     - release (19bfc14)
     - cd9290b
   * - count write data, through the adder and the bit's gate (bit 31)
     - +56.3 ps
     - +53.8 ps
   * - carry to the count write data (ones, select, NOR3, buffer, OR)
     - +156.1 ps
     - +150.6 ps
   * - count loop into the history register
     - +123.9 ps
     - +121.2 ps
   * - count's carry into the overflow flag
     - +386.5 ps
     - +376.4 ps
   * - any path into the overflow flag (the sum's carry)
     - +58.1 ps
     - +45.1 ps

Routed on M4 and below, the new wires are slower, and the count's paths
lose 2.5 to 10 ps; the flag's worst path, the sum's carry through the new
AO21 whose input net ran on M5 and M6 before, loses 13 ps. All keep more
than the 37 ps that the trial asked for at sign-off. An earlier form of
this record gave +58.1 ps as the count's carry into the flag; that figure
is the worst path into the flag, the sum's carry, and the count's carry has
+386.5 ps.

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

With the ECO 3 bank of commit cd9290b (masks above M4 kept) the recorded
run (``make signoff-eco3-top RECORD=quelea_agg-eco3``, 14 jobs, 34 min)
gave the same verdict and the same figures: setup +20.9 ps, hold +10.6 ps,
565.18 mW, IR drop 0.54%, the same three mutant survivors (19, 24, 28).
Flat timing of the ECO 3 revision (``make flat-timing-eco3``, on both
runs' netlists and sign-off parasitics):

::

   SS func: setup 10.4 ps (top to bank 493.3, bank to top 184.4, inside banks 31.7), hold 38.6 ps (top to bank 108.6, bank to top 91.3, inside banks 48.2), unannotated drivers 0, unconstrained endpoints 0  PASS
   FF func: setup 229.9 ps (top to bank 791.6, bank to top 635.7, inside banks 488.9), hold 10.6 ps (top to bank 40.2, bank to top 30.6, inside banks 13.3), unannotated drivers 0, unconstrained endpoints 0  PASS

against 9.2 ps at SS (inside banks 31.0 ps) with the release's ECO 3 bank.
Inside the banks it keeps more than the 13 ps that the trial asked for in
flat timing.

Its mutant check passed with three survivors (27 of 30): 19 and 24 are the
base top's, and 28 holds the clear of the ECO 3 bank's flag at a trailer
(``'push && kind == KIND_TRAILER'`` stuck at 0), the fault of the ECO top's
survivor 26 at ECO 3's line. The own run ``make bench-mutant-count`` now
applies it too (``tests/cases/count_flag_clear_stuck.patch``) and kills it:

::

   count_flag_clear_stuck killed: BENCH FAIL trailer of bank 3 in period 4 has overflow flag 1 (at 1831417)
