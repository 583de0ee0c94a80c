First synthesis: cell counts per level
======================================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT
and RVT cells and every register kept (``make synth-bank synth-top``, the bank
as a black box at the top). The counts come from ``1_synth.counts``.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - without buffers and ties
     - flops
     - clock gates
   * - bank
     - 24,000
     - 5,516
     - 5,512
     - 2,389
     - 13
   * - top, ``LANES`` = 8
     - 18,000 (25,000 expected)
     - 52,553
     - 52,324
     - 17,079
     - 97

The bank is a quarter of its estimate and the top twice its own. The top's
count by unit, from a hierarchical run: spill chain stages 13.6k, lane FIFOs
10.8k, merge slices 10.5k, allocator 7.6k, spine stages 4.4k, intake 2.8k,
output FIFO 2.5k, hash lanes 2.0k. The chain stages' four-entry buffers
(8 x 4 x 181 flops) were added by DR-7 after the estimate, and the merge sums
by DR-15. The top's flops are 16,773 in ``clk_core`` and 210 in ``clk_noc``.

``LANES`` is the sizing parameter. A run of the top alone at each value, in
the same script:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - top cells
     - flops
     - peak rows a cycle at eight sets (bench)
   * - 8
     - 50,218
     - 16,983
     - 1.00
   * - 7
     - 46,767
     - 16,329
     - 0.88
   * - 6
     - 42,674
     - 15,619
     - 0.75

Only eight lanes reach the peak target of one row a cycle at eight sets, so
``LANES`` stays at 8, and the planned sizes in the plan are corrected to the
measured counts instead. The six-lane build passed all twelve bench runs once,
outside sign-off, with ``+lanes=6``: peak 75.0% and sustained 53.2%.

The first ECO's patch (alternating priority in both arbitration stages,
derived from one ordering function) was counted at the same time by
synthesizing the allocator alone with and without it: 21 and 57 cells, so
about 36 cells and the toggle flop's buffer, well under the 200 planned
(DR-12).

The synthesized bank was proved equal to its RTL (mode replace, six register
files as boxes, 13 s).
