Allocator base revision for the priority ECO
=============================================

The first allocator ECO did not fit on the routed top (see the record "Top
ECO: alternating allocator priority"). Synthesis had folded the fixed lane
priority into sums of products of the lane FIFOs' registers, so the
descending order had to be copied from those registers, about 700 gates
against the limit of 250 added cells. The base RTL now carries the ECO's
logic, and the ECO is reduced to the input of one register.

Change
------

Both stages of ``quelea_allocator`` find their winners for the ascending and
the descending order, as the earlier patch did, and the register
``descending`` selects one set. In the base revision it loads 0 in every
cycle. Synthesis keeps it like every register of the RTL, with its D on a
tie-low cell:

::

   DFFHQNx2_ASAP7_75t_L \u_allocator.descending$_DFF_P_  (
     .QN(_016968_),
     .CLK(clk_core),
     .D(_055650_)
   );
   TIELOx1_ASAP7_75t_L _091018_ (
     .L(_055650_)

``eco/alloc_alternate.patch`` changes the register's else branch to
``descending <= !descending``, so the ECO is a gate at its input; the
register stays on its clock leaf and in its scan chain.

A first form drove the select from a tie cell behind a wrapper. It cost 701
cells, and static timing took the select for a constant, so none of the
descending paths was timed in the base (design review, DR-24). The register
form replaced it before any layout was signed off.

Cell counts
-----------

Standard cells of the top from the synthesis script with the functional
constraints, the banks as black boxes.

.. list-table::
   :header-rows: 1

   * - top RTL
     - cells
     - note
   * - frozen (b27e86c)
     - 52,553
     - fixed order
   * - tie-low select
     - 53,254
     - first form, not kept
   * - register select (this revision)
     - 52,633
     - 80 cells more than the frozen RTL

Equivalence
-----------

``make equiv-alloc-base`` proves the synthesized top equal to the present RTL
(register by register) and to the RTL of b27e86c, which it takes from git.
For the second proof the netlist's copy holds the priority register's output
at 0, after the script has checked that its D is tied low; from the first
clock edge on that is what the register does. Both proofs passed, each in
under a minute on two threads, with the banks compared at their pins and
scan held off. The hold refuses a register whose D is not tied low (seen
with ``u_intake.head``). A first try of the second proof in mode settled,
without the hold, ended undecided after its 900 s budget.

With the tie-low form, a tie-high wrapper had made the frozen proof fail
(896 differing points), so that proof sees the order.

Testbench
---------

``signoff run signoff/quelea_agg.toml --only lock,design,bench`` passed on the
register revision (lock 2 of 2, design 14 of 14, bench 16 of 16), with the
reset and skewed-key runs of the bench in their working state. The figures
equal those of the frozen RTL (peak 100%, sustained 57.9%).

A mutant in the descending logic would survive on the base revision, since
the select is never 1 there; the ECO revision's bench run ``skewed`` checks
the alternation.

Select opened
-------------

``make equiv-alloc-open`` proves the base top's synthesized and placed
netlists (``1_synth.v``, ``5_place.v`` of the closure pass, which the clean
checkout rebuilds identically) equal to the ECO revision's patched RTL with
``u_allocator.descending`` cut on both sides and driven from a free input,
so every sequence of orders is covered, the alternation among them. The
register becomes an input port in the reference, an inverter from that port
in the netlist in place of the flop's QN, and the same in every stage that
guides the proof. The conditions are those of the other top proofs: mode
replace, ``scan_en`` held at 0, the banks compared at their pins.

.. list-table::
   :header-rows: 1

   * - run (3 threads, CPUs 8-10)
     - result
     - time
   * - synthesized netlist, select opened
     - equivalent (exit 0)
     - 31 s
   * - placed netlist, select opened
     - equivalent (exit 0)
     - 32 s
   * - synthesized, against a copy of the patched RTL whose descending
       blocking test reads ``other > lane + 1``
     - not equivalent (``g_bank[2].u_bank.upd_key[45]``)
     - 110 s
   * - placed, against the same copy
     - not equivalent (``g_bank[1].u_bank.upd_key[15]``)
     - 116 s
   * - synthesized, select not opened
     - not equivalent, the select named as the suspect
     - 103 s
   * - ``--open`` of a register that does not exist
     - exit 1
     - 1 s

Without the select opened in the guiding stages too, the placed proof ended
undecided after 760 s, which counts as a failure. ``make equiv-alloc-base``
still passes on both proofs after the change to the script. The routed and
final base netlists were not proved with the select opened, and the toggle
at the register's input is proved only by the ECO top's equivalence with the
patched RTL (``make eco-top-equiv``).
