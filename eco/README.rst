ECO revisions
=============

The ECO revision carries two functional changes on the routed databases of
the base revision: the bank's sum saturates and sets a sticky overflow flag,
and the allocator alternates its lane priority every cycle. The ECO 3
revision adds a third on the routed ECO bank, in metal and vias alone: the
count saturates too, and sets the same flag. The base RTL,
testbench, interface and layout scripts stay as they are, so that make
rebuilds the base databases from them. The changes live here as patches that
make applies to copies in ``build/eco``, and as scripts that edit copies of
the base databases.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``bank_saturate.patch``
     - saturating 64-bit sum and overflow flag in the bank's accumulate stage
   * - ``alloc_alternate.patch``
     - the toggle of the allocator's priority register
   * - ``interface.patch``
     - the interface of the ECO revision: saturation, the overflow flag and
       the alternating priority
   * - ``bank_saturate.sby``, ``bank_saturate_check.sv``
     - proof of the patched accumulate stage
   * - ``cones.tcl``
     - cone copy from a resynthesized netlist into the routed bank
   * - ``bank_eco.tcl``, ``top_eco.tcl``
     - the ECO scripts on the bank and on the top
   * - ``count.py``
     - cells added, removed and moved by an ECO, held to the specification's
       limits
   * - ``eco.mk``
     - make targets of the revision
   * - ``count_saturate.patch``, ``interface_count.patch``
     - ECO 3: the saturating count in the accumulate stage, and its
       interface
   * - ``eco3_trial.tcl``
     - ECO 3 with new cells on a copy of the release 1.1 ECO bank, which
       sized the spares (not shipped)
   * - ``count_eco.tcl``
     - ECO 3 on the spares of the routed ECO bank
   * - ``upper_wire.tcl``
     - keeps the wire above M4 of a net whose pins ECO 3 changes, and routes
       only its changed parts below, so that the masks above M4 stay
   * - ``eco3_picture.py``
     - picture of a routed ECO's changed wiring by layer
   * - ``count_paths.tcl``
     - ECO 3's count paths at SS in OpenSTA, on a sign-off run's netlist and
       extraction
   * - ``masks.py``
     - the metal and via masks that a routed ECO changed; it fails if a
       clock or supply net changed
   * - ``eco3.mk``
     - make targets of ECO 3

How an ECO is made
------------------

No tool computes a functional patch, so each ECO is a script that edits a
copy of the base database, places the new cells with every other cell
locked, and routes again only the nets whose pins changed. The equivalence
proof of the finished netlist against the patched RTL checks the edit.

In the bank, the script takes the patched RTL's synthesized netlist and
copies into the routed database the logic that the patch changed. Registers
pair by name in both netlists, and the copy stops at registers, ports,
blocks and border nets, which stand for nets that the database already has.
The patched RTL keeps the adder's wrapped total as a net of its own
(``sum_total``). Its database counterpart is what each history register
takes in the base revision, so the saturation gates are copied behind the
routed adder. Where a copied gate feeds exactly what a buffer tree of the
database feeds, it drives the tree's root in place of the old driver, and
the tree and its wires stay as they are. The script then removes the gates
that lost their loads, joins each new flop to the nearest clock leaf and
scan chain of its clock, and repairs only its own cells and nets.

In the top, the base allocator already has its priority register
(``u_allocator.descending``), which loads 0 in every cycle from a tie-low
cell, and both orders' logic behind it. Synthesis keeps the register's
polarity, so its QN pin carries the inverse of the select. ``top_eco.tcl``
finds the register by name and its tie by type, through any buffers that
repair put on the tie's net. It then gives the register its toggle with one
AND gate (``u_allocator.descending_toggle``), whose inputs are the core reset
(``rst_n``) and the register's QN and whose output
(``u_allocator.descending_next``) takes the register's D. The gate clears
the register in the core domain's synchronous reset, and otherwise the
register inverts in every cycle.

The reset net is found from the core reset synchronizer. Its second stage
holds QN high in reset, and the script follows that net through the scan
bypass gate and the buffers and inverters behind it, keeping track of the
polarity by the cells' names. It takes the active-low net with a load
nearest the register. The register keeps its place, clock leaf and scan
chain position. The tie cell goes if the register was its only load.

The flow pads the register with six free sites on each side of its row, so
the gate (six sites) finds room beside it. The script takes the fill out of
those sites, starts the gate next to the register and locks every other
cell while the placer legalizes it. On the routed top, the nets that gained
or lost a pin lose their wires inside an incremental global route and are
routed again. Fill, the final files and the timing reports then follow the
flow's finish step.

``count.py`` compares the components of the start and result DEFs. A cell
that is only in the result is added, one that is only in the start is
removed, and one whose place or orientation differs is moved. Fill cells
are counted on a line of their own and are not held to the limits. It
prints ``eco: added N removed M moved K`` and fails above the
``cells_added`` and ``cells_moved`` goals of the ECO's sign-off
configuration, or on a DEF that it cannot read.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``eco-rtl``
     - patched RTL, testbench and interface in ``build/eco``
   * - ``eco-bank``
     - ECO bank database, netlist and GDS in ``build/eco/agg_bank``
   * - ``eco-bank-proof``
     - proof of the saturating accumulate stage
   * - ``eco-bank-equiv``
     - equivalence of the ECO bank with its patched RTL
   * - ``eco-bank-views``
     - abstract and timing views of the ECO bank in ``build/eco/views``
   * - ``signoff-eco-bank``
     - sign-off of the ECO bank (``signoff/agg_bank_eco.toml``)
   * - ``eco-top-trial``
     - the top ECO on a copy of the placed base top, with its count, in
       ``build/eco/quelea_agg/trial``
   * - ``eco-top``, ``eco-top-equiv``
     - ECO top database and GDS, with its count, and its equivalence, in
       ``build/eco/quelea_agg``
   * - ``signoff-eco-top``
     - sign-off of the ECO top with the ECO bank's views
       (``signoff/quelea_agg_eco.toml``)
   * - ``eco3-rtl``, ``eco3-bank-synth``
     - ECO 3's patched RTL, testbench and interface, and its bank synthesis,
       in ``build/eco3``
   * - ``eco3-bank-proof``, ``eco3-proof-mutants``
     - proof of the accumulate stage with the saturating count, and the
       three faulty stages on which it must fail
   * - ``eco3-trial``, ``eco3-trial-equiv``
     - the trial with new cells, and its equivalence
   * - ``eco3-bank``, ``eco3-bank-equiv``, ``eco3-bank-views``
     - ECO 3 bank database, netlist, GDS and changed masks, its equivalence,
       and its views with the insertion check
   * - ``eco3-top``
     - GDS of the ECO top's layout with the ECO 3 banks
   * - ``eco3-picture``
     - picture of ECO 3's changed wiring (``eco3_picture.py``), copied to
       ``doc/images/agg_bank_eco3.png``
   * - ``signoff-eco3-bank``, ``signoff-eco3-top``
     - sign-off of both (``signoff/agg_bank_eco3.toml``,
       ``signoff/quelea_agg_eco3.toml``)

The ECO bank must be signed off before the ECO top, whose configuration
reads the bank's sign-off report, and the ECO 3 bank before the ECO 3 top.
Tool command lines are in ``tools/eco.mk``.

The proof runs on SBY with smtbmc and z3, by k-induction, and any result but a
pass fails the target. The installed Yices can pass a false property on a
64-bit sum, so it is not used. The testbench cannot saturate a sum through
the ports, because a key's count wraps first (DR-10), so the proof covers the
accumulate stage. The own bench run ``make bench-wide-sums`` saturates sums
that it writes straight into the bench's register file models, and checks
the flag at the top's ports.

The record "Top ECO: alternating allocator priority" in ``runs/`` gives the
top ECO's counts and timing.

ECO 3 in metal
--------------

ECO 3 adds, removes, moves and resizes no cell. ``count_eco.tcl`` takes
spares of the bank's count cluster (plan, "Spare cells"), frees their inputs
from their tie nets and connects them: OR4 and OR3 gates find a zero among
count bits 4 to 31 of both operand registers on the flops' QN pins, two
AO22 gates select the forwarded or the read operand, a NOR3 makes the carry
with bit 4 of the total, four buffers fan it out, and a gate on each count
bit (an OR, or an AND with the inverted carry where the adder's output is a
complement) takes over the adder's output net with all its loads. The
count's carry joins the flag at its D pin through an AO21, with the table
write that gates the sum's carry. Each count bit's output is found from all
eleven of its loads (the history register, both count arrays and the eight
spill entries) back through buffers and inverters, and the script stops if
they meet more than one output.

Only the nets whose pins changed are routed again, and only on M4 and
below, so that the masks of V4, M5, V5 and M6 stay. The detailed router
also rips up wires of nets that it was not asked to route, clock nets among
them, so while it runs every other net's wire is taken off its net and kept,
and its shapes stand in as special wiring, which the router treats as
fixed. The kept wires go back unchanged afterwards. A net whose pins change
and whose wire reaches above M4 (a count bit's net from the adder to its
eleven loads, for one) keeps that wire and every part below M4 whose pins
stay; each part that loses or gains a pin is routed again as a net of its
own, with a pin where the wire above comes down, and is joined to the kept
wire again at points afterwards (``upper_wire.tcl``). A fault between a new
wire and a held one routes the new net again, and a fault left after three
rounds stops the script. The script then checks the whole joined bank with
the router's rule check and the wiring check (opens, dead ends, rings,
joints by metal alone; only a net left with one pin may keep dead ends),
and that every cell is where and what it was. ``masks.py`` compares the start and result DEFs layer by
layer and names the masks that changed, and fails if a clock or supply net
changed. ``scripts/view_insertion.py`` checks that the ECO 3 bank's views
publish the ECO bank's clock insertion delays value for value before the top
is signed off with them.
