Top ECO: alternating allocator priority
=======================================

The allocator ECO is now one AND gate at the input of the base top's
priority register, placed beside it with every other cell locked. On the
routed top it adds 1 cell, removes none and moves none, routes with no
violation, leaves the worst setup and hold slack as they were, and its
netlist is equal to the patched RTL. ``quelea_agg-eco`` is signed off
(SIGNOFF PASS in a whole recorded run and in a release run), and flat timing
of the ECO top with the ECO banks passes.

Earlier attempts
----------------

The first approach copied the changed logic from the patched RTL's
synthesized netlist into the routed top, up to nets that the top already
had. The frozen allocator folded its fixed priority into sums of products
of the lane FIFOs' registers, so the descending order had to be rebuilt
from those registers: 629 gates were copied and 711 cells added, against
the specification's 250, and the layout run left 17,226 detailed route
violations, a setup WNS of -262 ps and a netlist that was not equal to the
patched RTL. The base RTL was then changed to compute both orders
(the record "Allocator base revision for the priority ECO"), first with a
tie-low cell on the order select.

We tried the tie-cell base on its placed top before routing, with a
script that put a scan flop, an AND gate and an inverter in place of the
tie. The edit was small, but the base was no longer what synthesis had
written:

- Timing treats a tie cell's output as a constant, so no path through the
  descending order was ever timed, in synthesis or in layout. Once the
  select toggles, those paths are live and far too long:

  ::

     worst slack max -1932.6
     tns max -276619.4
     Startpoint: u_allocator.descending$_DFF_P_
     Endpoint: u_allocator.credit_count[20]$_DFF_P_
                                 -1711.0   slack (VIOLATED)

- The placement's repair had given 18 of the select's 24 loads tie cells of
  their own, and had replaced the inverter of the select (``_057649_``, 16
  loads) by tie-high cells, so the constant was built into the logic.
  Equivalence checking found the placed base equal to its own RTL, but the
  ECO netlist, with the copies taken back onto the select, not equal to the
  patched RTL ("the designs differ at ``g_bank[3].u_bank.upd_valid`` in
  frame 78").

The base now holds the select in a register that loads 0 in every cycle.
Timing and repair see an ordinary register, so both orders are timed and
kept, and the ECO only changes the register's input.

.. list-table::
   :header-rows: 1

   * - base
     - cells added
     - removed
     - moved
     - setup WNS, placed (ps)
     - equal to patched RTL
   * - frozen RTL, cones copied (routed)
     - 711
     - 261
     - -
     - -262 (base +36.2)
     - no
   * - tie-low select (placed)
     - 3
     - 19
     - 0
     - -1,932.6 (base +46.9)
     - no
   * - register that loads 0 (placed)
     - 1
     - 0
     - 0
     - +44.9 (base +44.9)
     - yes

Trial on the placed top
-----------------------

``make eco-top-trial`` ran ``eco/top_eco.tcl`` on a copy of the placed
register base and counted the change with ``eco/count.py``:

::

   eco: u_allocator.descending$_DFF_P_ (SDFHx2_ASAP7_75t_L) loads 0 from _091018_ through _055650_
   eco: core reset net16344 behind _071280_ (OA222x2_ASAP7_75t_L)
   eco: added u_allocator.descending_toggle (AND2x2_ASAP7_75t_R), removed 0 ()
   eco: u_allocator.descending_toggle at 95796 88830, 0.86 um from the register
   eco: added 1 removed 0 moved 0

The tie-low cell stays, because it also holds 109 other register inputs.
The gate went into the free sites that the flow keeps beside the register,
and the placer moved nothing else (total displacement 0.0 um). Slack from
the register is 168.5 ps at SS and at its input 646.1 ps, and hold at its
input is +42.1 ps at FF, with ideal clocks before the tree. Equivalence
checking proved the trial's netlist equal to the patched RTL, with
``scan_en`` held at 0 and the banks compared at their pins.

Routed top
----------

``make eco-top`` then ran on a copy of the routed register base with the
ECO bank's timing views. On the routed top the tie's net reaches the
register through repair buffers, and the script follows them back to the
tie. Six fill cells came out beside the register and three went back after
the gate was placed. Four nets were routed again: the gate's output, the
register's QN, the reset net and the constant net that lost the register.

::

   eco: u_allocator.descending$_DFF_P_ (SDFHx2_ASAP7_75t_L) loads 0 from _091018_ through net29850
   eco: 4 nets routed again
   eco: fill added 0 removed 3 moved 0
   eco: added 1 removed 0 moved 0

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base (routed)
     - ECO
   * - cells added, removed, moved
     - 250 added, 500 moved
     - -
     - 1, 0, 0
   * - setup WNS at SS (ps)
     - 0
     - +27.1
     - +27.1
   * - hold WNS at FF (ps)
     - 0
     - +10.4
     - +10.4
   * - setup slack from the priority register (ps)
     - 0
     - -
     - +137.2
   * - hold slack at the register's input (ps)
     - 0
     - -
     - +48.3
   * - detailed route violations
     - 0
     - 0
     - 0
   * - scan chains (project check)
     - pass
     - -
     - 32 of 32, pass
   * - equivalence with the patched RTL
     - proved
     - -
     - proved (``make eco-top-equiv``)

Timing is from extracted parasitics at SS and FF in both modes, as in the
flow's finish step. The sign-off command's frozen check, run alone on this
result through a copy of ``signoff/quelea_agg_eco.toml`` that points at it,
gave the same counts (``cells_added`` 1, ``cells_moved`` 0,
``cells_resized`` 0) and 53 rerouted nets. Beside the four above, these are
most likely neighbours whose wires the detailed router changed while it
cleared the two violations of its first pass. The check passed pins, pin
order, outline and clock tree, and failed one item: the exception
``u_allocator.descending*`` matches no change, since the register neither
moves nor leaves its leaf. The configuration must drop that entry.

The count fails as it should. With 600 cells of a placed result shifted
by one site, it reported ``eco: added 1 removed 0 moved 600`` and ``eco:
FAIL 600 cells moved, at most 500`` (exit 1), and a DEF cut off in its
component list gave ``count cannot run`` (exit 1). An equivalence proof
also fails where it should: the tie-cell trial above was found not equal.

Sign-off
--------

The whole run of ``signoff/quelea_agg_eco.toml`` with ``--record`` read the
ECO top and the ECO bank that a clean checkout rebuilt (record "Release 1.0:
sign-off from a clean checkout"), with the ECO bank's views and its own
sign-off report (commit ``7191d70``, 7 jobs, 62 minutes):

::

   PASS  frozen       4 of 4 items passed, 754 s
   PASS  slack        45 of 45 items passed, 1452 s
   PASS  ir           2 of 2 items passed, 3585 s
   SIGNOFF PASS quelea_agg-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base top (release run)
     - ECO top
   * - setup slack at SS (ps)
     - +26.8
     - +25.9
   * - hold slack at FF (ps)
     - +6.3
     - +6.3
   * - power (mW)
     - 562.6
     - 565.0
   * - IR drop, VDD
     - 0.54%
     - 0.54%
   * - cells added, removed, resized, moved (frozen check)
     - -
     - 1, 0, 0, 0
   * - nets rerouted (frozen check)
     - -
     - 39
   * - sustained throughput (bench)
     - 57.9%
     - 62.4%
   * - set 7's share of updates, skewed keys (bench)
     - 4.2%
     - 16.7%

The power includes each bank at its own run's figure (67.8 mW for the ECO
bank). The bench's mutant check passed with three survivors. Two are those
of the base top (19, a register file model's output bit, and 24, a bit of
the intake's slot mask). The third, 26, holds the clear of the ECO bank's
overflow flag at a trailer (``'push && kind == KIND_TRAILER'`` stuck at 0 in
``agg_bank_accumulate.sv``). No bench run sets the flag, because a sum cannot
saturate within one (the integration notes, "ECOs"), so clearing it changes
nothing there. The SBY proof of the saturating sum asserts the flag against
a model that clears it at each trailer, so the clear is proved, but the
bench has no test that kills this mutant.

Flat timing of the ECO top with the eight ECO banks passes (``make
flat-timing-eco``): SS setup +16.7 ps, inside bank 6, and FF hold +5.5 ps
(record "Flat timing across the hierarchy").

Not run
-------

No testbench run checks the ECO netlist beyond sign-off's gate-level runs.

ECO 1 on the re-laid top (release 1.1)
--------------------------------------

Release 1.1 lays the top out again with a delay stage at each bank's clock
pin (record "Top back end", section "Bank leaves centred on the top's
registers"), so ECO 1 was made again by ``make`` on the new routed top, with
the same script and patch. The script found the priority register on the
same leaf and put the AND2 gate 0.86 um from it:

::

   eco: added 1 removed 0 moved 0
   eco: added u_allocator.descending_toggle (AND2x2_ASAP7_75t_R), removed 0 ()
   eco: 4 nets routed again

The recorded whole run (clean clone at ``6d7ffc9``, layouts of ``06e0cbd``,
7 jobs on CPUs 8 to 14) ended SIGNOFF PASS with 30 checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS (ps)
     - +25.9
     - +50.3
   * - hold at FF (ps)
     - +6.3
     - +9.2
   * - power (mW)
     - 565.0
     - 565.2
   * - cells added, moved (goals)
     - 1, 0
     - 1, 0
   * - frozen pins, pin order, outline, clock tree
     - 0 changes
     - 0 changes
   * - equivalence with the synthesized ECO netlist
     - proved
     - proved (17,080 registers, 259 outputs, 1,096 macro inputs)
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20 (survivors 19, 24, 26)
   * - flat timing with the ECO banks, SS setup / FF hold (ps)
     - +16.7 / +5.5
     - +17.4 / +8.7

The flat setup figure is a path inside a bank, as before. Survivors 19 and
26 keep their reasons above; the own run ``make bench-mutant-sums`` kills
both faults (record "Bench: wide sums and the overflow flag").


Release 1.2: remade on the top with spares
------------------------------------------

The top was laid out again with its spare cells, and ``make eco-top`` made
ECO 1 again on it with the same script: 1 cell added, 0 removed, 0 moved
(``eco/count.py``). No spare is used or moved (``make check-spares-routed``).

After the route step split the top's clock leaves (record "Release 1.2:
spare cells and the re-lay of both levels", section "Clock slew at the top:
three attempts"), ``make signoff-layouts`` made ECO 1 again on the new top
(commit ccfc1f8): 1 cell added (``u_allocator.descending_toggle``, an
AND2x2 0.86 um from its register), 0 removed, 0 moved, 4 nets routed again.
``make eco-top-equiv`` proved the routed ECO top equal to the patched RTL
(exit 0). Its recorded whole run:

::

   signoff run signoff/quelea_agg_eco.toml -j 7 --record --out build/eco/signoff/quelea_agg
   SIGNOFF PASS quelea_agg-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +20.9 ps at SS, hold +10.6 ps at FF, 565.1 mW and an IR drop
of 0.54% (VDD) and 0.41% (VSS); its timing is that of the base top within
0.1 ps. Its frozen check (pins, pin order, outline and clock tree
unchanged) and its goals (1 cell added of at most 250, 0 moved of at most
500) passed.
