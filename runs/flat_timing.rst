Flat timing across the hierarchy
================================

Sign-off times each level alone, and the top only through the bank's
Liberty view, so paths that cross a bank's edge are never timed with both
ends' real clock trees. ``make flat-timing`` times them. It links the top's
final netlist with the bank's final netlist under all eight bank instances,
reads the top's SPEF and then the bank's SPEF once for each instance
(``read_spef -path``), and applies the top's own SDC for the mode with
propagated clocks. Each corner and mode is a separate OpenSTA session: SS and
FF, each in the functional and the shift mode. Fillers and taps have no
timing view, so they are removed from copies of the netlists first. Any
other cell or module that does not link stops the session.

The SDCs name only top ports and leaf pins, so they apply flat as they are.
The register file's 10% derate is set on its library cell, so it also
covers the 48 register files inside the banks, as the bank's own SDC does.

For each session the check writes the worst setup and hold slack over the
whole design, through the banks' inputs (top to bank), through their outputs
(bank to top) and between registers inside the banks, together with the
worst paths. It fails when any of these slacks is negative. It also fails
when a driver with a load has no parasitics, when an input is missing or
empty, when a SPEF is older than its netlist, when an input changes while it
is read, or when a session stops with an error. The reports are in
``build/checks/flat`` (``CORNER_MODE.figures``, ``.paths``,
``.annotation``, ``.log`` and ``summary.txt``).

Run
---

This run used the bank's final database of 23:55 and the top's of 01:30,
with the flow's SPEF of each. The flat design has about 156,000 cells
(87,900 at the top and 8,466 in each bank). The four sessions took 9.5
minutes, two at a time with two threads each, and each needed 2.7 GB.

::

   SS func: setup 53.6 ps (top to bank 542.3, bank to top 154.2, inside banks 88.3), hold 11.1 ps (top to bank 85.7, bank to top 59.3, inside banks 31.1), unannotated drivers 0  PASS
   SS shift: setup 3487.2 ps (top to bank 9164.7, bank to top 8776.6, inside banks 8712.5), hold 32.6 ps (top to bank 132.8, bank to top 94.9, inside banks 56.5), unannotated drivers 0  PASS
   FF func: setup 240.4 ps (top to bank 807.8, bank to top 631.4, inside banks 488.5), hold 5.1 ps (top to bank 34.5, bank to top 17.8, inside banks 7.5), unannotated drivers 0  PASS
   FF shift: setup 3600.1 ps (top to bank 9431.0, bank to top 9253.8, inside banks 9110.9), hold 10.8 ps (top to bank 61.5, bank to top 28.0, inside banks 18.6), unannotated drivers 0  PASS
   flat timing: 4 sessions, 0 failed: PASS

.. list-table:: Worst slack in ps, flat
   :header-rows: 1

   * - check
     - SS func
     - FF func
     - SS shift
     - FF shift
   * - setup, all paths
     - 53.6
     - 240.4
     - 3,487.2
     - 3,600.1
   * - setup, top to bank
     - 542.3
     - 807.8
     - 9,164.7
     - 9,431.0
   * - setup, bank to top
     - 154.2
     - 631.4
     - 8,776.6
     - 9,253.8
   * - setup, inside banks
     - 88.3
     - 488.5
     - 8,712.5
     - 9,110.9
   * - hold, all paths
     - 11.1
     - 5.1
     - 32.6
     - 10.8
   * - hold, top to bank
     - 85.7
     - 34.5
     - 132.8
     - 61.5
   * - hold, bank to top
     - 59.3
     - 17.8
     - 94.9
     - 28.0
   * - hold, inside banks
     - 31.1
     - 7.5
     - 56.5
     - 18.6

No slack is negative, and TNS is zero in every session. The report of
unannotated drivers lists 674 outputs that are left open (spare sum and
carry outputs of adders, unused data bits of the key register files and two
tie cells in each bank). They have no net, so they carry no wire, and the
check leaves them out of its count.

Across the boundary
-------------------

The worst cross-boundary hold is 17.8 ps at FF in the functional mode, from
a bank's spill register to the top's spill chain:

::

   Startpoint: g_bank[3].u_bank/u_spill.spl_data[24]$_DFF_P_
   Endpoint: g_bank[3].g_chain_next.u_spill.g_entry[2].value[24]$_DFF_P_
   Path Type: min
            17.8   slack (MET)

Into the banks, the worst hold comes from the top's scan input into a
bank's chain (34.5 ps at FF). Between registers the worst is 56.6 ps, and
its clock shows the balance that design review DR-13 asks for. The top's
tree reaches the bank's clock pin after 138 ps, and the bank's own tree
takes it to the capturing register at 250 ps, while the launching register
at the top sees its edge at 223 ps:

::

   Startpoint: g_bank[4].u_landing.upd_max_out[27]$_DFF_P_
    23.7  221.6 ^ clkbuf_leaf_73_clk_core/Y (BUFx10_ASAP7_75t_R)
     1.0  222.6 ^ g_bank[4].u_landing.upd_max_out[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
    32.7  138.1 ^ clkbuf_leaf_0_clk_core/Y (BUFx12_ASAP7_75t_R)
    29.6  167.7 ^ g_bank[4].u_bank/clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_R)
    ...
     2.1  250.4 ^ g_bank[4].u_bank/u_port.update_max[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            56.6   slack (MET)

Setup across the boundary has at least 154 ps at SS, because every bank
port is registered on both sides.

Against each level alone
------------------------

The bank's figures come from its whole sign-off run on the same database.
The top's come from a sign-off run of the slack check alone on the 01:30
database (``--only slack``, 45 of 45 items passed).

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - figure
     - flat
     - bank alone
     - top alone
   * - setup, func, SS
     - 53.6 (top port), 88.3 (inside banks)
     - 96.8
     - 44.5
   * - hold, func, SS
     - 11.1 (top), 31.1 (inside banks)
     - 26.5
     - 13.7
   * - hold, func, FF
     - 5.1 (top), 7.5 (inside banks)
     - 7.1
     - 6.4
   * - setup, shift, SS
     - 3,487.2
     - 6,426.6
     - 3,489.5
   * - hold, shift, FF
     - 10.8
     - 7.1
     - 6.4

Inside the banks, setup reads 8.5 ps worse flat at SS, on the same path as
alone (``u_accumulate.accumulate_index[1]`` to ``u_credit.owed[2]``, 97.4 ps
alone). This is because the bank's clock pin is now driven by the top's
tree and not by the ideal driver of the bank's SDC. Hold inside the banks is
no worse flat, so the 4 to 6 ps margin that we kept for it was not used.
The bank's worst hold at FF (7.1 ps alone, 7.5 ps flat) is the same scan
path between two spill entries in both runs.

The top's worst setup is an input path (``row_tvalid`` to
``u_intake.need_following[8]``), which reads 9 ps better flat. The SDC
places port delays at the mean clock arrival of the clock's registers, and
flat those include the banks' registers. The reference moves to a bank
register whose clock arrives 10.8 ps earlier at SS than the top's own
reference. Port budgets are judged at each level by sign-off, so the flat
figure for ports is for information only.

The small differences on the top's own paths (for example 5.1 against 6.4 ps
of hold at FF on the same lane FIFO scan path) come from the extraction.
With sign-off's own SPEF of each level in place of the flow's, a flat FF
functional session gave 6.4 ps overall and 7.1 ps inside the banks, the same
as each level alone, 33.8 ps top to bank and 15.9 ps bank to top.

Failing on a bad input
----------------------

The check was run twice on purpose with a bad input, SS functional mode
alone. In the first run the bank's SPEF was replaced by a copy that holds
only its first net, which is as if the bank's parasitics were left out. In
the second the top's functional SDC was copied with the ``clk_core`` period
cut by hand from 1,111 to 1,000 ps. Both runs failed, as they should:

::

   SS func: setup 64.0 ps (top to bank 524.7, bank to top 296.8, inside banks 164.9), hold -18.6 ps (top to bank 89.5, bank to top -18.2, inside banks 6.9), unannotated drivers 76013  FAIL
   SS func: setup -57.4 ps (top to bank 431.3, bank to top 43.2, inside banks -22.7), hold 11.1 ps (top to bank 85.7, bank to top 59.3, inside banks 31.1), unannotated drivers 0  FAIL

.. list-table:: SS func, worst slack in ps
   :header-rows: 1

   * - figure
     - good inputs
     - bank SPEF left out
     - period 1,000 ps
   * - setup
     - 53.6
     - 64.0
     - -57.4
   * - hold
     - 11.1
     - -18.6
     - 11.1
   * - hold, bank to top
     - 59.3
     - -18.2
     - 59.3
   * - unannotated drivers
     - 0
     - 76,013
     - 0

Without the bank's wires its outputs switch early, so hold to the top goes
negative. Setup looks better, so a run that only compared slacks would have
passed it. The count of unannotated drivers fails it in any case. An empty
SPEF in place of the bank's stops the session with a syntax error, and the
check fails as well.

Not checked
-----------

The typical corner was not run, because sign-off times it at each level and
the brief margins are at SS and FF. A run with the bank's insertion delay
ignored needs another clock tree at the top, so it was not done. The flat
figures use the flow's SPEF. Sign-off's own extraction gave the same
results within 2 ps in the one session where it was compared.
