Flat timing across the hierarchy
================================

Sign-off times each level alone, and the top only through the bank's
Liberty view, so paths that cross a bank's edge are never timed with both
clock trees as built. ``make flat-timing`` times them. It links the top's
final netlist with the bank's final netlist under all eight bank instances,
reads the top's SPEF and then the bank's SPEF once for each instance
(``read_spef -path``), and applies the top's own SDC for the mode with
propagated clocks. Since release 1.2 the SPEFs are those that each level's
sign-off run extracted, corner by corner, and not the flow's, whose extractor
gives about 8% more wire capacitance (record "ECO bank in flat timing: the
parasitics"). The figures below were read on the flow's SPEF. Each corner and mode is a separate OpenSTA session: SS and
FF, each in the functional and the shift mode. Fillers and taps have no
timing view, so they are removed from copies of the netlists first. Any
other cell or module that does not link stops the session.

The SDCs name only top ports and leaf pins, so they apply flat as they are.
The register file's 10% derate is set on its library cell, so it also
covers the 48 register files inside the banks, as the bank's own SDC does.
In shift, OpenSTA passes no clock edge through a clock gate whose SE pin is
held at 1, and the first shift sessions left 42,619 endpoints untimed. The
script therefore holds the gates' SE pins at 0, which leaves the clock's
path through each gate as it is and only adds the gates' enable checks.

For each session the check writes the worst setup and hold slack over the
whole design, through the banks' inputs (top to bank), through their outputs
(bank to top) and between registers inside the banks, together with the
worst paths. It fails on any negative slack among these, on a driver that
has a load but no parasitics, and on an unconstrained endpoint. It also
fails when an input is missing or empty, when a SPEF is older than its
netlist (since release 1.2: when the sign-off run that extracted it did not
read the level's present ``final.def``), or when a session stops with an
error. Netlists, SPEFs and SDCs are
copied at the start, so that a level rebuilt during the run cannot mix into
it. The reports are in ``build/checks/flat`` (``CORNER_MODE.figures``,
``.paths``, ``.annotation``, ``.unconstrained``, ``.log`` and
``summary.txt``).

Run
---

The last run used the bank's final database of 23:55, the top's of 01:30
with the flow's SPEF of each, and the top's SDCs of 02:54. The flat design
has about 156,000 cells (87,900 at the top and 8,466 in each bank). A run of
the four sessions, two at a time with two threads each, took 10 to 16
minutes with the machine's load, and each session needed 2.7 GB.

::

   SS func: setup 53.6 ps (top to bank 542.3, bank to top 154.2, inside banks 88.3), hold -12.9 ps (top to bank 85.7, bank to top 59.3, inside banks 31.1), unannotated drivers 0, unconstrained endpoints 0  FAIL
   SS shift: setup 3487.2 ps (top to bank 6360.4, bank to top 6286.3, inside banks 8710.7), hold -14.8 ps (top to bank 97.4, bank to top 59.3, inside banks 31.1), unannotated drivers 0, unconstrained endpoints 0  FAIL
   FF func: setup 240.4 ps (top to bank 807.8, bank to top 631.4, inside banks 488.5), hold -13.7 ps (top to bank 34.5, bank to top 17.8, inside banks 7.5), unannotated drivers 0, unconstrained endpoints 0  FAIL
   FF shift: setup 3600.1 ps (top to bank 6528.0, bank to top 6511.5, inside banks 9110.9), hold -15.2 ps (top to bank 40.0, bank to top 17.8, inside banks 7.5), unannotated drivers 0, unconstrained endpoints 0  FAIL
   flat timing: 4 sessions, 4 failed: FAIL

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
     - 6,360.4
     - 6,528.0
   * - setup, bank to top
     - 154.2
     - 631.4
     - 6,286.3
     - 6,511.5
   * - setup, inside banks
     - 88.3
     - 488.5
     - 8,710.7
     - 9,110.9
   * - hold, all paths
     - -12.9
     - -13.7
     - -14.8
     - -15.2
   * - hold, all paths but ``scan_in[31]``
     - 11.1
     - 5.1
     - 11.1
     - 5.1
   * - hold, top to bank
     - 85.7
     - 34.5
     - 97.4
     - 40.0
   * - hold, bank to top
     - 59.3
     - 17.8
     - 59.3
     - 17.8
   * - hold, inside banks
     - 31.1
     - 7.5
     - 31.1
     - 7.5

Every session fails on one endpoint, and the same one: the scan input of
the top's ``clk_noc`` chain into its first flop. The path lies wholly in the
top and has nothing to do with the banks. It was not timed until the top's
SDCs gave scan ports 24 to 31 their budgets at 02:54. Before that the SDCs
budgeted chains 0 to 23, while the netlist has 32 chains, the banks' on
ports 0 to 15, the top's ``clk_core`` chains on 16 to 30 and its
``clk_noc`` chain on 31. That run found 16 unconstrained endpoints in each
session and no negative slack.

::

   Startpoint: scan_in[31] (input port clocked by clk_noc)
   Endpoint: u_output.data[63]$_DFF_P_
      0.0  133.2 v input external delay
      0.9  134.1 v scan_in[31] (in)
     31.2  165.3 v input19401/Y (BUFx2_ASAP7_75t_R)
      0.9  166.2 v u_output.data[63]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      1.7  160.9 ^ u_output.data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     10.2  179.1   library hold time
            -12.9   slack (VIOLATED)

The input has a single buffer behind it and needs about 15 ps more at the
worst corner, which is for the top's hold repair. TNS is this one endpoint
in every session, and setup has no negative slack anywhere.

The report of unannotated drivers lists 674 outputs that are left open
(spare sum and carry outputs of adders, unused data bits of the key register
files and two tie cells in each bank). They have no net, so they carry no
wire, and the check leaves them out of its count.

Across the boundary
-------------------

Every path across a bank's edge meets timing at both corners and in both
modes. The worst cross-boundary hold is 17.8 ps at FF, from a bank's spill
register to the top's spill chain:

::

   Startpoint: g_bank[3].u_bank/u_spill.spl_data[24]$_DFF_P_
   Endpoint: g_bank[3].g_chain_next.u_spill.g_entry[2].value[24]$_DFF_P_
   Path Type: min
            17.8   slack (MET)

Into the banks, the worst hold comes from the top's scan input into a
bank's chain (34.5 ps at FF). Between registers it is 56.6 ps, and its clock
shows the balance that design review DR-13 asks for. The top's tree reaches
the bank's clock pin after 138 ps, and the bank's own tree takes it to the
capturing register at 250 ps, while the launching register at the top sees
its edge at 223 ps:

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
database with the SDCs from before 02:54 (``--only slack``, 45 of 45 items
passed), so they do not include ``scan_in[31]``.

.. list-table:: Worst slack in ps, the flat figures without ``scan_in[31]``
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
     - 5.1 (top), 7.5 (inside banks)
     - 7.1
     - 6.4

Inside the banks, setup reads 8.5 ps worse flat at SS, on the same path as
alone (``u_accumulate.accumulate_index[1]`` to ``u_credit.owed[2]``, 97.4 ps
alone). This is because the bank's clock pin is now driven by the top's
tree and not by the ideal driver of the bank's SDC. Hold inside the banks is
no worse flat. The bank's worst hold at FF (7.1 ps alone, 7.5 ps flat) is
the same scan path between two spill entries in both runs.

The top's worst setup is an input path (``row_tvalid`` to
``u_intake.need_following[8]``), which reads 9 ps better flat. The SDC
places port delays at the mean clock arrival of the clock's registers, and
flat those include the banks' registers. The reference moves to a bank
register whose clock arrives 10.8 ps earlier at SS than the top's own
reference. Port budgets are judged at each level by sign-off, so the flat
figures for ``clk_core`` ports are for information only. The ``clk_noc``
reference does not move, because no bank register is on that clock.

The small differences on the top's own paths (5.1 against 6.4 ps of hold at
FF on the same lane FIFO scan path) come from the extraction. With
sign-off's own SPEF of each level in place of the flow's, a flat FF
functional session gave 6.4 ps on that path and 7.1 ps inside the banks,
the same as each level alone, with 33.8 ps top to bank and 15.9 ps bank to
top.

Failing on a bad input
----------------------

The check was run twice on purpose with a bad input, in the SS functional
session alone. In the first run the bank's SPEF was replaced by a copy that
holds only its first net, which is as if the bank's parasitics were left
out. In the second the top's functional SDC was copied with the
``clk_core`` period cut by hand from 1,111 to 1,000 ps. The design as built
already fails on ``scan_in[31]``, so each run is judged by the figures that
it changes. Both failed on them, as they should:

::

   SS func: setup 64.0 ps (top to bank 524.7, bank to top 296.8, inside banks 164.9), hold -18.6 ps (top to bank 89.5, bank to top -18.2, inside banks 6.9), unannotated drivers 76013, unconstrained endpoints 0  FAIL
   SS func: setup -57.4 ps (top to bank 431.3, bank to top 43.2, inside banks -22.7), hold -12.9 ps (top to bank 85.7, bank to top 59.3, inside banks 31.1), unannotated drivers 0, unconstrained endpoints 0  FAIL

.. list-table:: SS func, worst slack in ps
   :header-rows: 1

   * - figure
     - as built
     - bank SPEF left out
     - period 1,000 ps
   * - setup
     - 53.6
     - 64.0
     - -57.4
   * - setup, inside banks
     - 88.3
     - 164.9
     - -22.7
   * - hold, bank to top
     - 59.3
     - -18.2
     - 59.3
   * - unannotated drivers
     - 0
     - 76,013
     - 0

Without the bank's wires its outputs switch early, so hold to the top goes
negative, while setup looks better. The count of unannotated drivers fails
the run in any case. An empty SPEF in place of the bank's stops the session
with a syntax error, and the check fails as well.

Not checked
-----------

The typical corner was not run, since hold is judged at SS and FF and setup
at SS. A run with the bank's insertion delay ignored needs another clock
tree at the top, so it was not done. The flat figures use the flow's SPEF,
and sign-off's own extraction was compared in one session only.

Closure pass
------------

``make flat-timing THREADS=2 CPUS=12-14 FLAT_JOBS=2`` on the final top of
the closure pass (09:06) with the bank of 08:35, all eight banks flat:

::

   SS func: setup 23.7 ps (top to bank 203.1, bank to top 165.1, inside banks 81.2), hold 39.5 ps
   SS shift: setup 3312.7 ps, hold 39.5 ps
   FF func: setup 220.3 ps, hold 5.5 ps (top to bank 43.8, bank to top 24.4, inside banks 13.6)
   FF shift: setup 3504.5 ps, hold 5.5 ps (top to bank 45.6, bank to top 24.4, inside banks 13.6)
   flat timing: 4 sessions, 0 failed: PASS

The hold miss at ``scan_in[31]`` of the second pass does not recur.

ECO revision
------------

``make flat-timing-eco THREADS=4 CPUS=11-14`` on the ECO top (09:24) with
all eight ECO banks (08:48), both from the ECO scripts on the closure-pass
databases, which a clean checkout rebuilds bit for bit (the top's
``6_cts.def`` and the bank's ``final.def`` compared equal):

::

   SS func: setup 16.7 ps (top to bank 203.2, bank to top 165.0, inside banks 16.7), hold 39.5 ps
   SS shift: setup 3312.7 ps, hold 39.5 ps
   FF func: setup 220.4 ps, hold 5.5 ps (top to bank 44.0, bank to top 24.4, inside banks 13.7)
   FF shift: setup 3504.5 ps, hold 5.5 ps (top to bank 45.7, bank to top 24.4, inside banks 13.7)
   flat timing: 4 sessions, 0 failed: PASS

The worst setup path is the saturating sum inside bank 6, from
``u_accumulate.forward`` to the way-0 sum register file. It reads 16.7 ps
flat against 31.2 ps in the ECO bank's own sign-off. Both launch and
capture run through the bank's own tree (capture through its register-file
branch, 117 ps from the bank's clock pin at SS), and the path credits 25.8
ps of reconvergence pessimism. Where the 14.5 ps between the two figures
come from was not worked out. The boundary paths are those of the base
within 0.2 ps, since ECO 1 adds one gate that is not on them.

Release 1.1
-----------

Both revisions on the re-laid top (bank pins behind a delay stage each),
from the recorded build of release 1.1 (``make flat-timing flat-timing-eco``):

.. list-table::
   :header-rows: 1

   * - revision
     - SS setup (ps)
     - FF hold (ps)
     - top to bank, SS setup / FF hold
     - bank to top, SS setup / FF hold
   * - base
     - +41.0, inside banks +81.9
     - +8.7, inside banks +13.6
     - +190.0 / +33.6
     - +121.0 / +31.4
   * - ECO
     - +17.4, inside a bank
     - +8.7
     - +190.1 / +34.4
     - +120.9 / +31.4

Every session had no unannotated driver and no unconstrained endpoint. The
banks' flops now take the clock after the top's, so hold into the banks is
the side that the later clock costs; it keeps 33.6 ps at FF.

Release 1.2 layouts
-------------------

``make flat-timing``, ``flat-timing-eco`` and ``flat-timing-eco3`` ran on
the layouts of release 1.2 (banks of ``de9a916``, tops of ``ccfc1f8``),
each level on its recorded sign-off run's extraction, checked by content
(scripts at ``9056a67`` for the ECO and ECO 3 runs; the base run started
just before that change, with the date test, and passed it). All twelve
sessions passed:

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS, func (top to bank, bank to top, inside banks)
     - hold at FF, func (top to bank, bank to top, inside banks)
   * - base
     - +10.4 ps (489.8, 184.8, 83.1)
     - +10.6 ps (39.5, 30.6, 13.1)
   * - ECO
     - +10.3 ps (493.3, 184.4, 31.7)
     - +10.6 ps (40.6, 30.6, 13.4)
   * - ECO 3
     - +9.2 ps (493.8, 183.8, 31.0)
     - +10.6 ps (40.2, 30.7, 13.4)

The worst setup path of each is inside the top, on the row inputs whose
budget counts from the mean port-register arrival (record "Release 1.2:
spare cells and the re-lay of both levels", section "Clock slew at the
top: three attempts"). Inside the ECO banks the saturating sum keeps
+31.7 ps and +31.0 ps in context, against +29.0 and +28.4 ps in their own
sign-off runs. Shift mode passed with over 3 ns of setup at both corners.
