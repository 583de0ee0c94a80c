Bank ECO: saturating sum and overflow flag
==========================================

The bank ECO (``make eco-bank``) was run on a copy of the base bank's final
database of 23:55 (``final.def`` 8b6a84e4, the database of the base sign-off
run 3). The patched RTL keeps the adder's wrapped total as a net, and
``eco/bank_eco.tcl`` copies the saturation, the carry and the flag behind the
routed adder. The finished bank passes sign-off apart from the record check,
which needs a run with ``--record``.

Carry on the adder's last bit
-----------------------------

The first patch took the carry from the operand's and the total's top bits,
as the plan suggested. Bit 63 is the last one that the adder settles, and the
carry then fans out to 64 OR gates, so the copied logic sat behind the
longest path. Every point also moved from its buffer tree to a new net, and
the repair added 113 buffers.

::

   1092.8 v _06565_/Y (XNOR2x1_ASAP7_75t_L)          sum bit 63
   1145.2 v eco_saturate_3/Y (OR2x6_ASAP7_75t_L)
   1183.4 ^ eco_saturate_34/Y (INVx6_ASAP7_75t_L)   carry, 32 loads
   1276.4 ^ u_way0_sum.u_macro/wdata_in[41]
    -92.1   slack (VIOLATED)

Fix
---

Because the addend is below 2^35, the add carries out exactly when the
operand's bits 63 to 35 are all ones and the total's bit 35 is clear. The
ones come from both operand registers ahead of the forwarding select, and
bit 35 settles about 180 ps before bit 63. The SBY proof below checks this
rule against a 65-bit add.

Moving every load to a new net also rerouted 64 nets across the bank, and the
router left shorts on M6 over the register files, which extraction refused. Where a copied gate feeds
exactly what a buffer tree of the base feeds, the script now lets it drive
the tree's root, places it at the old driver and keeps the tree's wires: 63
of the 64 sum bits are done that way. Repair runs twice, before and after
legalization, on the ECO's own cells only.

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - setup WNS at SS (flow)
     - router
   * - carry from bit 63, loads moved
     - 200
     - -92.1 ps
     - 6 markers of the base
   * - carry from bits 63 to 35, loads moved
     - 98
     - not extracted
     - 78 faults, extraction refused
   * - buffer trees taken over
     - 105
     - -47.7 ps
     - 6 markers of the base
   * - gates at the old driver, repair twice
     - 108
     - +21.2 ps
     - 6 markers of the base

The six markers lie between the abutted register files, and the base route
leaves the same six.

Sign-off
--------

``make signoff-eco-bank`` (``signoff/agg_bank_eco.toml``):

::

   PASS  frozen       5 of 5 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for agg_bank-eco: run once with --record, and commit it
   SIGNOFF FAIL agg_bank-eco (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base (run 3)
     - ECO
   * - cells added
     - 250
     -
     - 108
   * - cells moved
     - 500
     -
     - 0
   * - cells removed, resized
     -
     -
     - 3, 0
   * - nets routed again
     -
     -
     - 363
   * - setup slack, func, SS
     - 0 ns
     - 0.097 ns
     - 0.032 ns
   * - hold slack, FF
     - 0 ns
     - 0.007 ns
     - 0.007 ns
   * - clock skew, port register skew
     -
     - 20 ps, 8.0 ps
     - 20 ps, 8.2 ps
   * - static IR drop
     - 1.2%
     - 1.05%
     - 1.05%
   * - utilization
     -
     - 78.5%
     - 78.8%
   * - wire length
     -
     - 61,490 um
     - 62,819 um

The worst path still runs from ``u_accumulate.forward`` through the adder
into the write data of ``u_way0_sum``, now through the saturation gate behind
bit 35. Frozen keeps pins, pin order, outline and clock tree, and the overflow
flag is the one added sink. It sits on ``clknet_leaf_6_clk_core`` and follows
``u_accumulate.history_key_write`` in its chain. The project's chain check
and scan shift simulation pass on the ECO netlist (1,196 and 1,194 flops).

Proof and equivalence
---------------------

``make eco-bank-proof`` proves the patched accumulate stage by k-induction
on smtbmc with z3 in 2 s: the sum equals the 65-bit total clipped to
2^64 - 1 and never falls below the operand, and the flag equals a record of
the saturated table writes since the last trailer and rides on the trailer's
bit 53. Three faulty copies of the stage fail it: the base stage, which
wraps, ones taken from bit 34 up, and a clear that wins over a set. The
testbench cannot saturate a sum through the ports, because a key's count
wraps first (DR-10), so the proof stands in for it, and the testbench needs
no change. ``make eco-bank-equiv`` proves the final netlist equal to the
patched RTL (the equivalence checker, exit 0), and sign-off's equiv and rtl agree.

Not done here: the record row in ``runs/signoff.csv``, and flat timing with
the top.

Sign-off with the record
------------------------

A whole run with ``--record`` (``signoff run signoff/agg_bank_eco.toml -j 4
--record``) on the same ECO database gives ``SIGNOFF PASS agg_bank-eco: 29
passed``, and its figures now stand in ``runs/signoff.csv``.

Closure pass
------------

The ECO was made again on the rebuilt bank (commit e88c4b3). The patch adds
98 cells and sweeps 2; the reroute of 233 nets left faults against wires it
could not move, so the script now routes every net named in a fault again
(one round cleared them), and a last repair on the extracted wires added 4
buffers where the saturating sum came out 0.8 ps short. The ECO bank is
equivalent to the patched RTL, the SBY proof of the saturating sum passes,
and ``signoff run signoff/agg_bank_eco.toml --record`` gave SIGNOFF PASS
(29 checks; setup +31.2 ps, hold +11.9 ps, 5,439 cells at synthesis).

Release 1.2: remade on the bank with spares
-------------------------------------------

The base bank was laid out again with its spare cells, and ``make eco-bank``
made ECO 2 again on it with the same script. Its first run added 407 cells:
the script had held every base cell and net for its own repair and then
freed them all, the spares' tie nets among them, and a later repair gave
296 spare inputs a tie cell each. The script now holds and frees only what
was free before, and the spares stay held.

::

   eco: 98 cells added, 1 swept, 64 buffer trees taken over
   eco: u_accumulate.sum_overflow$_DFFE_PP_ on clock leaf clknet_leaf_7_clk_core
   eco: 236 nets routed again
   eco: added 105 removed 1 moved 0   (eco/count.py; 2 cells resized, the rest of its 150 are fill)

No spare is used or moved (``make check-spares-routed``), and the netlist
is equal to the patched RTL (``make eco-bank-equiv``). The recorded
sign-off run of ``agg_bank-eco`` passed: setup +29.0 ps at SS (+31.2 ps in
release 1.1), hold +13.4 ps at FF, 67.81 mW. The flag flop lengthens chain
0 to 1,200 flops.
