ECO revision
============

The ECO revision carries two functional changes on the routed databases of
the base revision: the bank's sum saturates and sets a sticky overflow flag,
and the allocator alternates its lane priority every cycle. The base RTL,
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
     - toggle flop and both priority orders in the allocator
   * - ``interface.patch``
     - the interface of the ECO revision: saturation, the overflow flag and
       the alternating priority
   * - ``bank_saturate.sby``, ``bank_saturate_check.sv``
     - proof of the patched accumulate stage
   * - ``cones.tcl``
     - cone copy from a resynthesized netlist into a routed database
   * - ``match.py``
     - cuts and borders where the top's copied cones join the routed top
   * - ``bank_eco.tcl``, ``top_eco.tcl``
     - the ECO scripts on the bank and on the top
   * - ``eco.mk``
     - make targets of the revision

How an ECO is made
------------------

No tool computes a functional patch, so each ECO script takes the patched
RTL's synthesized netlist and copies into the routed database the logic that
the patch changed. Registers pair by name in both netlists. The copy stops at
registers, ports, blocks and border nets, which stand for nets that the
database already has.

In the bank, the patched RTL keeps the adder's wrapped total as a net of its
own (``sum_total``). Its database counterpart is what each history register
takes in the base revision, so the saturation gates are copied behind the
routed adder. Where a copied gate feeds exactly what a buffer tree of the
database feeds, it drives the tree's root in place of the old driver, and the
tree and its wires stay as they are.

In the top, the patched RTL keeps the winners of both arbitration stages
(``win_oldest``, ``win_second``). ``match.py`` simulates both netlists on the
same random register values to find the routed net that each winner equals
while the toggle flop holds its reset value. That net becomes a cut, which
the copied cone drives from then on. Border nets are found the same way. A
winner with no routed counterpart passes its role on to the nets that it
feeds.

Every script then removes the gates that lost their loads, places the new
cells with every other cell locked, joins each new flop to the nearest clock
leaf and scan chain of its clock, repairs only its own cells and nets, and
routes again the nets whose pins changed. The equivalence proof of the
finished netlist against the patched RTL checks every pairing made on the way.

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
   * - ``eco-top``, ``eco-top-equiv``
     - ECO top database and GDS, and its equivalence, in
       ``build/eco/quelea_agg``
   * - ``signoff-eco-top``
     - sign-off of the ECO top with the ECO bank's views
       (``signoff/quelea_agg_eco.toml``)

The ECO bank must be signed off before the ECO top, whose configuration
reads the bank's sign-off report. Tool command lines are in ``tools/eco.mk``.

The proof runs on SBY with smtbmc and z3, by k-induction, and any result but a
pass fails the target. The installed Yices can pass a false property on a
64-bit sum, so it is not used. The testbench cannot saturate a sum through
the ports, because a key's count wraps first (DR-10), so the proof stands in
for it at the accumulate stage.

The top ECO does not fit the specification's 250 added cells on the present
base top, and its layout run does not route. The run records in ``runs/``
give the figures.
