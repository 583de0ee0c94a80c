Allocator base revision for the priority ECO
=============================================

The first allocator ECO did not fit on the routed top (see the record "Top
ECO: alternating allocator priority"). Synthesis had folded the fixed lane
priority into sums of products of the lane FIFOs' registers, so the
descending order had to be copied from those registers, about 700 gates
against the limit of 250 added cells. The base RTL now carries the ECO's
logic, and the ECO is reduced to one cell.

Change
------

Both stages of ``quelea_allocator`` find their winners for the ascending and
the descending order, as the earlier patch did, and the net ``descending``
selects one set. In the base revision it is driven by a tie-low cell behind
the new wrapper ``quelea_tie_low`` (instance ``u_allocator.u_priority_tie``).
The synthesis script keeps that cell explicitly, and ``descending``,
``win_oldest`` and ``win_second`` carry a keep attribute. The synthesized top
holds the tie cell on the select, with 24 loads in both orders' logic:

::

   TIELOx1_ASAP7_75t_R \u_allocator.u_priority_tie.u_tie  (
     .L(\u_allocator.descending )
   );

``eco/alloc_alternate.patch`` now replaces the wrapper instance by the toggle
flop, reset to 0 by the core domain's synchronous reset. It applies to the
new base with ``make eco-rtl``, and the patched top passes the simulator's lint
with no new warning and synthesizes.

Cell counts
-----------

All counts are standard cells of the top from ``tools/synth.tcl`` with the
functional constraints, the banks as black boxes.

.. list-table::
   :header-rows: 1

   * - top RTL
     - cells
     - area (um2)
     - note
   * - frozen (b27e86c)
     - 52,553
     - 8,695.5
     - fixed order
   * - earlier patch on the frozen RTL
     - 52,564
     - 8,700.6
     - toggle flop, winners kept
   * - new base, tie-low select
     - 53,254
     - 8,756.1
     - this revision
   * - ECO patch on the new base
     - 52,758
     - 8,709.2
     - select and winners kept

The tie-low base is 701 cells above the frozen RTL. Forms of the same
select with fewer keeps gave 53,240 to 53,344 cells, so the keeps cost
nothing that counts. About 300 of the extra cells are in the crossbar's
merged sums, which take no input from the allocator's logic, so we read most
of the growth as synthesis spending the clock's spare time differently. A
register that holds 0, kept by the synthesis script, gave 52,633 cells and
would leave the ECO only its input to change.

Equivalence
-----------

``make equiv-alloc-base`` proves the synthesized top equal to the present RTL
and to the RTL of b27e86c, which it takes from git. Both proofs passed in
about 45 s each on two threads, with the banks compared at their pins and
scan held off. Registers pair by name, so no sequential proof was needed.

As a bad input, the wrapper was given a tie-high cell and the top synthesized
again. Its netlist still equals its own RTL, but the proof against the frozen
RTL failed (not equivalent, 896 differing points, the first at bank 3's
update key), so the check sees the order.

Testbench
---------

``signoff run signoff/quelea_agg.toml --only lock,design,bench`` passed on the
new base with the testbench unchanged: lock 2 of 2, design 14 of 14, bench 16
of 16. The figures equal those of the frozen RTL.

::

   FIGURE peak_rows_pct 100.0        (test=peak)
   FIGURE sustained_rows_pct 57.9    (test=workload)

``--only coverage,mutants`` passed too: coverage 3 of 3, and mutants 2 of 2
with five survivors, none of them in the allocator. No drawn mutant lies in
the descending logic. One drawn there would survive, because the testbench
never sees the select at 1.

Open
----

- The four-state reset check (``make reset-x``) fails to compile on the new
  base, because its file list holds the kit's sequential cell models only. With
  the kit's ``SIMPLE`` models added to the list it passes (row ready 137 core
  cycles after reset, no control output unknown).
- The new base has not been laid out, and the ECO script has not been run on
  it. The ECO's cuts in ``eco/eco.mk`` are still the two winners, where the
  select ``u_allocator.descending`` now serves.
