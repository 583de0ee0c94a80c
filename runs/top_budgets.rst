Top port budgets after the clock-leaf split
===========================================

The row inputs' budgets at the top count from the mean clock arrival at the
registers. The constraints take that from the procedure that sign-off provides
(``at_mean_arrival``), which names the register nearest the mean as the
input delays' reference pin at the moment the SDC is read. The clock leaves
split in release 1.2 (record "Release 1.2: spare cells and the re-lay of
both levels", section "Clock slew at the top: three attempts") left
sign-off's setup at SS on the row input paths at +20.9 ps, against +46.5 ps
before, while the flow's final timing read +36.2 ps on the same routed
wires. Before
the split the two had disagreed the other way (+30.6 against +46.5).

Where the flow and sign-off part
--------------------------------

The worst intake path, ``row_tuser[0]`` to ``u_intake.need_following[6]``,
on the layout of ``3bef97b``. The first column is the flow's
``final.timing``, the second the same database timed in a scratch session
that reads the SDC again after ``read_spef``, the third sign-off's SS report
of that layout. Times are in ps at SS, and clock arrivals are late ones for
the launch and early ones for the capture.

.. list-table::
   :header-rows: 1

   * - element
     - flow, SDC read before the parasitics
     - flow, SDC read after them
     - sign-off
   * - reference pin
     - ``g_bank[5].g_chain_next.u_spill.g_entry[2].value[102]``
     - ``g_bank[4].g_chain_start.u_spill.g_entry[1].value[29]``
     - ``g_lane[2].u_fifo.g_entry[3].value[59]``
   * - clock arrival at the reference pin
     - 376.1
     - 392.2
     - 397.0
   * - input delay
     - 610.0
     - 610.0
     - 610.0
   * - port to D (cells and nets)
     - 384.9
     - 384.8
     - 383.1
   * - data arrival
     - 1371.0
     - 1387.0
     - 1390.1
   * - capture clock at ``need_following[6]``
     - 349.5
     - 349.5
     - 353.4
   * - uncertainty, setup time
     - 33.4, 19.9
     - 33.4, 19.9
     - 33.4, 20.0
   * - required time
     - 1407.2
     - 1407.2
     - 1411.0
   * - slack
     - +36.2
     - +20.2
     - +20.9

Only the reference pin's arrival differs by more than 4 ps. The finish step
read the SDC on the routed database before any parasitics were loaded, so
the procedure ranked the registers on a tree without wire and took a pin that,
once the wires are extracted, is clocked early (early:late arrivals):

::

   flow pin       g_bank[5]...g_entry[2].value[102]/CLK   SS 325.61:376.15  FF 205.70:236.37
   sign-off pin   g_lane[2]...g_entry[3].value[59]/CLK    SS 340.02:393.06  FF 213.98:246.18
   register mean (midway)                                  SS 364.45         FF 231.54

Its midway arrival is 13.6 ps before the mean at SS, so the budget began
16 ps early and the flow read that much more slack. Read again after the
parasitics, the flow takes a pin 2 ps from the mean and lands 0.7 ps below
sign-off. The rest is the two extractions: sign-off's clocks arrive about
4 ps later on both sides of the path.

The route step had the same fault before its repair. It read the SDC on the
clock-tree database, also without wire, and took
``g_bank[1].g_chain_next.u_spill.count[0]``, whose midway arrival on the
global routes is 408.6 ps against a mean of 420.3 ps. The repair therefore
saw the row input paths about 12 ps kinder than they were. On top of that,
the twelve split leaves were made inside the incremental global route, and
the router warned that their twelve new nets had no global route, so the
estimate gave them no wire and the repair timed the split leaves short.

The layouts before the split disagreed the other way (+30.6 against +46.5),
which fits a pin that happened to be clocked late on that tree. Those
layouts were not rebuilt to show it.

Fix
---

The constraints of both modes are read again, with ``clock_tree_built``
set and the clocks propagated, wherever the tree or its wires change:

* Route step: after the leaf split the incremental global route is ended,
  which routes the twelve new clock nets and the nets whose pins moved. The
  parasitics are estimated on those routes, both SDCs are read again, and a
  new incremental session holds the repair as before. The split stays in
  the route step because it is decided on the global routes' slew, which the
  clock tree step does not have.
* Route step, closing report: the timer takes an extraction only from a
  parasitics file, so ``7_route.timing`` had been on the global-route
  estimates. The step now writes ``7_route.spef``, reads it and the SDCs
  again before its reports.
* Finish step: both SDCs are read again after ``read_spef``.

The clock tree step already reads the SDC again after the tree and the
bank delay stages, on placement estimates, and needs no change.

With budgets right, a second gap showed. A scratch session that routed the
first fixed layout globally again and timed it on those estimates read the
row input paths at +24.0 ps, against +34.2 ps on the extracted wires. The
global routes put the register mean at 419 ps at SS, against 366 ps
extracted. With 10 ps of setup margin the repair left those paths alone, so
the route step's margin went up to 30 ps (``route_setup_margin``). That run
was judged on the route step's own extracted timing (+66.5 ps at SS, +11.6
ps hold at FF, 31 um2 less cell area) before the sign-off check.

Before and after
----------------

Both layouts were rebuilt with ``make route-top finish-top gds-top`` at
``TOP_THREADS=8``, with the bank's published views held as they were, and
the second is kept. The first fix reran the route step on the unchanged
clock-tree database; the margin, a setting of every top stage, reran the
top from its floorplan, and ``6_cts.odb`` came out byte for byte as before.
Sign-off figures are from ``signoff run signoff/quelea_agg.toml --only
slack,clocks`` (``build/signoff/budgets_1`` and ``budgets_2``), those of
``3bef97b`` from its release run. Clock figures are from ``make
clock-metrics-top``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``3bef97b``
     - budgets read again
     - and 30 ps margin
   * - setup at SS, flow
     - +36.2
     - +34.2
     - +66.5
   * - setup at SS, sign-off
     - +20.9
     - +33.9
     - +65.9
   * - hold at FF, flow
     - +11.0
     - +6.5
     - +11.6
   * - hold at FF, sign-off
     - +10.6
     - +5.9
     - +11.1
   * - hold buffers, clock tree and route steps
     - 1,679
     - 1,522
     - 1,530
   * - cell area at the route step, without banks and taps (um2)
     - 12,810
     - 12,905
     - 12,873
   * - clock insertion, SS / FF (plan 490 / 255)
     - 364.5 / 231.5
     - 366.1 / 233.0
     - 366.0 / 232.8
   * - clock skew, SS / FF (plan 75)
     - 66.7 / 52.1
     - 67.7 / 52.8
     - 67.6 / 52.7
   * - clock slew at SS (plan 50)
     - 43.5
     - 43.2
     - 43.2
   * - port-register skew, clk_core at SS (sign-off)
     - 17.6
     - 17.8
     - 17.9
   * - clock slew at TT (sign-off, limit 60)
     - 34.0
     - 33.8
     - 31.5
   * - flat timing at SS, setup (base)
     - +10.4
     - -
     - +57.7
   * - flat timing at FF, hold (base)
     - +10.6
     - -
     - +11.1
   * - static IR drop, VDD / VSS (whole run)
     - 0.54% / 0.41%
     - -
     - 0.54% / 0.41%
   * - power, base top (whole run)
     - 562.8 mW
     - -
     - 563.0 mW

The worst setup path is still a row input into the intake in both fixed
layouts (``row_tvalid`` to ``u_intake.need_now[0]``, then to
``u_intake.need_following[0]``). Besides the row logic (about 330 ps from
port to register), the budget itself costs margin there. The launch clock at
the reference pin and the capture clock share the tree down to
``clkbuf_2_0_0_clk_core``, where the late and early arrivals stand 15 ps
apart, but an input delay with a reference pin earns no reconvergence credit
(0.0 in sign-off's report).

The hold figure of the first fix fell to +5.9 ps on a shift path inside a
spill chain (``g_bank[0].g_chain_start.u_spill.g_entry[2].value[64]`` to
``g_entry[0].value[64]/SI``), where the global routes read +21.4 ps. The
second layout's repair took a different course and ends at +11.1 ps.

Open points
-----------

* The flow still reads 0.5 to 0.6 ps more slack than sign-off in the chosen
  layout (setup +66.5 against +65.9, hold +11.6 against +11.1). The budgets
  now agree; what is left is the two extractions, and the flow also ranks
  the reference pin over both corners at once where sign-off ranks it at
  each corner alone. A scratch session that loaded only the SS corner, read
  ``final.spef`` of the chosen layout and read the SDC again on it reported
  +66.1 ps: ranking at one corner accounts for 0.4 ps, and the last 0.2 ps
  lies in the extraction. The finish step was not changed for it.
* The chosen layout has 2,112 more LVT cells than the first fix (19,762 of
  81,734 placed cells without taps and fill), so its leakage is higher.

The rest of the layout
----------------------

ECO 1 was made again on the new routed top with ``make eco-top``: one cell
added, none moved, no spare used, and its routed netlist equivalent to the
patched RTL (``make eco-top-equiv``, exit 0). The ECO 3 top's GDS was built
on it with ``make eco3-top``. The recorded whole runs of all three tops
(``make signoff-top``, ``signoff-eco-top`` and ``signoff-eco3-top`` with
``RECORD``) ended SIGNOFF PASS with setup +65.9 ps and hold +11.1 ps, IR
drop 0.54% on VDD and 0.41% on VSS, port-register skew 17.9 ps, and power
563.0, 565.4 and 566.7 mW (the first two count the banks at 67.7 and 67.8
mW, from bank runs on the top's bench; the third at 68.0 mW, from the
bank's own bench, record "The bank's own bench").

Flat timing on both levels' sign-off extraction (``make flat-timing``,
``-eco``, ``-eco3``)::

   base  SS func: setup 57.7 ps (top to bank 482.1, bank to top 170.3, inside banks 83.1), hold 38.5 ps  PASS
   ECO   SS func: setup 31.7 ps (top to bank 485.6, bank to top 169.9, inside banks 31.7), hold 38.5 ps  PASS
   ECO 3 SS func: setup 31.7 ps (top to bank 485.6, bank to top 169.9, inside banks 31.7), hold 38.5 ps  PASS
   FF func hold 11.1 ps in all three (inside banks 13.1, 13.4 and 13.3 ps)

Before the re-lay flat timing read +10.4 ps at SS in every revision, on the
row input paths. Now the base is limited inside its banks and the ECO
revisions by the ECO bank's own paths (its sign-off setup is +29.0 ps).
