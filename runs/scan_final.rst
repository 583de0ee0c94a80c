Scan chains of the delivered layouts
====================================

Until commit ``dac324a`` the chain check and the scan shift simulation read
only the placed DEF and netlist (stage 5) of each level. The clock tree step
of both levels re-stitches every chain in clock-tree order after placement,
hold and routing repair then buffer the scan inputs, and ECO 2 joins its
flag flop to chain 0 of each bank, so no check had traced the chains that
ship. ``make signoff`` ran only the placed checks, and no target shifted the
top at all: the bench's top branch was never called, and its file list had
no netlist for the eight ``agg_bank`` cells.

What changed
------------

- ``scripts/check_chains.py`` takes a top's bank DEF (``--bank-def``),
  traces the bank's own chains in it and counts each one into the top chain
  that passes through it, with the top's clock at the bank's ``clk_core``
  pin. With ``--notes`` it compares every chain's length and clock with
  the table of chain lengths in the integration notes, section "Scan",
  which now gives every chain exactly, for the base and for ECO and ECO 3.
- ``scripts/scan_shift.py`` simulates a top with its bank's final netlist
  in all eight instances (``--bank-netlist``), so chains 0 to 15 are
  shifted through the banks. It takes the lengths and polarities from the
  chain trace of the same DEFs.
- ``make check-chains-final-LEVEL`` and ``make scan-shift-final-LEVEL``
  for ``bank``, ``eco-bank``, ``eco3-bank``, ``top``, ``eco-top`` and
  ``eco3-top`` read ``final.def`` and ``final.v``. A top is read with the
  final bank of its own revision; the ECO 3 top is the ECO top's DEF and
  netlist with the ECO 3 bank. ``make check-scan-bad`` builds the bad
  inputs below and requires each check to fail on them. These thirteen
  targets are own checks of ``make signoff``, in place of the placed-layout
  chain and shift checks, which ``make ci`` keeps on the placed bank.

Layouts
-------

The machine's ``build/`` was empty at the start of this work. ``make -j3
signoff-layouts`` at ``483f7da`` (the layout inputs of release 1.3, bank 4
threads, top 8, ECO steps 3) rebuilt every layout, netlist and view of the
six designs. The checks below and the sign-off run at the end read those
files.

Chain check of the final layouts
--------------------------------

Every check of the script passes on all six. For the base top it prints::

   count        32 of 32 scan inputs reach their own scan output (chains wanted 32)  PASS
   blocks       16 chains pass straight through a hardened block, numbered 2 x bank + chain  PASS
   inside       16 chains through a hardened block traced in build/agg_bank/final.def  PASS
   length       longest 1199 flops (chain 0), at most 2000  PASS
   notes        32 of 32 chains as the table of chain lengths in doc/integration.rst gives for base  PASS
   domains      32 of 32 chains in a single clock domain  PASS
   enable       17225 scan flops and clock gates take scan_en  PASS
   outside      4 flops outside the chains, 4 of them reset synchronizer flops  PASS
   spares       52 of 52 spare flops in the chains (8 in chain 17, 8 in chain 18, 8 in chain 20, 4 in chain 21, 4 in chain 22, 4 in chain 24, 4 in chain 25, 4 in chain 26, 4 in chain 28, 4 in chain 31)  PASS
   ends         no chain may end on a synchronizer's first stage (12 first stages in the level)  PASS
   chains quelea_agg (build/quelea_agg/final.def): 32 chains, 0 checks failed: PASS

.. list-table::
   :header-rows: 1

   * - design
     - chains
     - lengths (flops)
     - against the notes
   * - ``agg_bank``
     - 2, ``clk_core``
     - 1,199 and 1,198
     - 2 of 2
   * - ``agg_bank-eco``, ``agg_bank-eco3``
     - 2, ``clk_core``
     - 1,200 and 1,198 (chain 0 holds ECO 2's flag flop)
     - 2 of 2
   * - ``quelea_agg``
     - 32: 0 to 30 ``clk_core``, 31 ``clk_noc``
     - through the banks 1,199 and 1,198; 16 to 26 and 29 1,128; 27 1,130;
       28 1,132; 30 1,118; 31 212
     - 32 of 32
   * - ``quelea_agg-eco``, ``quelea_agg-eco3``
     - as the base
     - as the base, with 1,200 on the banks' chain 0
     - 32 of 32

The counts are those of the placed layouts: the clock tree step's reorder
keeps each chain's flops and changes only their order, and repair and the
ECOs add no flop to a top chain. The placed top traced with the final bank
gives the same 32 lengths.

Scan shift of the final netlists
--------------------------------

Each run shifts a random pattern through every chain of the final netlist
at 10 ns, from an unknown state, with the kit's cell models and no timing,
``scan_en`` and ``scan_mode`` high and both resets released, both clock
ports on one clock. It compares every bit that has crossed a whole chain,
at the chain's traced length and polarity.

.. list-table::
   :header-rows: 1

   * - design
     - netlists
     - result
   * - ``agg_bank``, ``agg_bank-eco``, ``agg_bank-eco3``
     - the bank's ``final.v``
     - ``SCAN SHIFT PASS: 2 chains``, 0 bits wrong
   * - ``quelea_agg``
     - ``build/quelea_agg/final.v`` with ``build/agg_bank/final.v``
     - ``SCAN SHIFT PASS: 32 chains``, 0 bits wrong, 9 s
   * - ``quelea_agg-eco``
     - ``build/eco/quelea_agg/final.v`` with ``build/eco/agg_bank/final.v``
     - ``SCAN SHIFT PASS: 32 chains``, 0 bits wrong
   * - ``quelea_agg-eco3``
     - ``build/eco/quelea_agg/final.v`` with ``build/eco3/agg_bank/final.v``
     - ``SCAN SHIFT PASS: 32 chains``, 0 bits wrong

No delivered layout failed, so no flow or ECO script changed.

Bad inputs
----------

``tests/cases/make_bad_inputs.py --final-top build/quelea_agg/final
--final-bank build/agg_bank/final`` writes a copy of each input with one
chain broken; ``make check-scan-bad`` runs the checks on them and passes
only if each fails with the line below. All five failed with a failing exit
status.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - line printed
   * - chain check, top
     - top DEF with the scan input of the 501st flop of chain 20 cut
     - ``count 31 of 32 scan inputs reach their own scan output``, ``chain
       from scan_in[20]: 0 scan links after g_lane\[3\].u_fifo...``
   * - chain check, through the banks
     - bank DEF with the scan input of the 301st flop of chain 1 cut
     - ``inside 8 chains through a hardened block traced in ...``
       and ``notes 24 of 32 chains``
   * - chain check, notes
     - integration notes giving chain 31 211 flops
     - ``chain 31: 212 flops on clk_noc, the notes give 211 on clk_noc``
   * - scan shift, top
     - top netlist with that chain 20 flop's scan input tied to
       ``scan_in[21]``
     - ``chain 20: 1128 flops, 1273 bits compared, 621 wrong``, ``SCAN
       SHIFT FAIL: 1 of 32 chains``
   * - scan shift, through the banks
     - bank netlist with that chain 1 flop's scan input tied to
       ``scan_in[0]``
     - ``chain 15: 1198 flops, 1203 bits compared, 579 wrong``, ``SCAN
       SHIFT FAIL: 8 of 32 chains``

What these checks do not cover
------------------------------

- Capture is not simulated, and the shift runs without timing. Shift-mode
  timing at 100 MHz is sign-off's, in its shift mode.
- The order of the flops inside a chain is not compared with any file: the
  hand-off gives the chains as the netlist holds them, and a pattern
  generator reads them from there.
- Both clock ports are driven from one clock in the simulation, so a
  crossing between the chains of ``clk_core`` and ``clk_noc`` in shift is
  not exercised; each chain has one clock, which the chain check confirms.

Sign-off
--------

``make signoff PHASED=1`` at ``dac324a`` on those layouts (no ``--record``,
no ``--release``) ran from 12:28 to 14:20 by its log's times, and ended with
no failed step. All six designs ended in SIGNOFF PASS, with the release's
figures: setup +80.5 ps (bank), +29.0 ps (bank ECO and ECO 3) and +65.9 ps
(all three tops) at SS; hold +13.1, +13.4, +13.3 and +11.1 ps at FF; power
67.9, 68.0 and 68.0 mW (banks) and 565.1, 566.6 and 566.7 mW (tops). Among
the own checks the thirteen scan targets passed as above, and flat timing
read +57.7 ps (base) and +31.7 ps (ECO, ECO 3) of setup at SS and +11.1 ps
of hold at FF::

   SIGNOFF PASS agg_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS agg_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS agg_bank-eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS quelea_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS quelea_agg-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS quelea_agg-eco3: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   chains quelea_agg (build/quelea_agg/final.def): 32 chains, 0 checks failed: PASS
   chains quelea_agg (build/eco/quelea_agg/final.def): 32 chains, 0 checks failed: PASS
   scan shift quelea_agg (build/quelea_agg/final.v with build/agg_bank/final.v): 32 chains: PASS
   scan shift quelea_agg (build/eco/quelea_agg/final.v with build/eco/agg_bank/final.v): 32 chains: PASS
   scan shift quelea_agg (build/eco/quelea_agg/final.v with build/eco3/agg_bank/final.v): 32 chains: PASS
   check-scan-bad: every bad input failed as it should
