ECO bank in flat timing: the parasitics
=======================================

The worst setup path of the ECO bank is the saturating sum of the
accumulate stage. It starts at ``u_accumulate.forward``, runs through the
64-bit adder, the saturation gates behind bit 35 and two buffers, and ends
at ``wdata_in[1]`` of the way-0 sum register file (``u_way0_sum.u_macro``).
In release 1.1 the ECO bank's own sign-off gave it +31.2 ps at SS, while
flat timing of the ECO top with eight ECO banks gave +17.4 ps on the same
path in bank 0. On the base bank the same path reads +85.4 ps alone and
+81.9 ps flat. We traced both gaps to the parasitics that flat timing read.

Method
------

Everything was timed on the recorded build of release 1.1, in OpenSTA, one
corner a session. The bank alone was timed with its own functional SDC as
sign-off reads it, once on sign-off's extraction
(``signoff/agg_bank/parasitics/SS.spef``, and the same under ``eco/``) and
once on the flow's ``final.spef``. The flat design was timed with the
netlist copies and the top's SDC of the release's flat run, again once on
each level's flow SPEF and once on each level's sign-off extraction. Each
session reported the path from ``u_accumulate.forward`` to
``u_way0_sum.u_macro`` (for the ECO through ``rebuffer591/Y``, which is the
worst bit) with slews, loads and input pins.

.. list-table:: Setup slack of the path at SS func (ps)
   :header-rows: 1

   * - run
     - parasitics
     - ECO bank
     - base bank
   * - bank alone (sign-off's run)
     - sign-off's extraction
     - +31.2
     - +85.4
   * - bank alone
     - flow's SPEF
     - +14.5
     - +79.0
   * - flat, bank 0 (release 1.1 check)
     - flow's SPEF
     - +17.4
     - +81.9
   * - flat, bank 0
     - sign-off's extraction
     - +34.1
     - +88.2

The parasitics alone move the ECO path by 16.7 ps and the base path by 6.4
ps. The flat clock gives both paths back 2.9 ps, so the gaps that we saw
were 16.7 - 2.9 = 13.8 ps and 6.4 - 2.9 = 3.5 ps.

The path element by element
---------------------------

For the bank alone the clock pin is the ``clk_core`` port behind the SDC's
``BUFx4_ASAP7_75t_R`` driving cell. In the flat design it is the output of
the top's delay stage in front of bank 0 (``bank_delay27206``, a
``BUFx4f_ASAP7_75t_R``). Capture arrivals are counted from the capturing
edge at 1,111 ps.

.. list-table:: ECO bank, SS func (ps)
   :header-rows: 1

   * - element
     - alone, sign-off's extraction
     - alone, flow's SPEF
     - flat, flow's SPEF
     - flat, sign-off's extraction
   * - launch clock at the bank's pin, arrival and slew
     - 16.1, 35.9
     - 16.1, 36.1
     - 247.5, 32.9
     - 253.7, 32.7
   * - bank tree, pin to ``forward`` CLK
     - 169.9
     - 170.7
     - 172.3
     - 171.5
   * - ``forward`` CLK to ``_06407_/Y`` (adder)
     - 605.3
     - 610.9
     - 610.9
     - 605.3
   * - ``_06407_/Y`` to ``eco_saturate_26/Y`` (bit 1, saturation)
     - 134.5
     - 136.5
     - 136.5
     - 134.5
   * - ``rebuffer590``, ``rebuffer591`` and their nets
     - 197.5
     - 206.0
     - 206.0
     - 197.5
   * - data path in all
     - 937.3
     - 953.4
     - 953.4
     - 937.3
   * - slew at ``wdata_in[1]``
     - 146.7
     - 154.9
     - 154.9
     - 146.7
   * - capture clock at the bank's pin, arrival and slew
     - 11.3, 31.6
     - 11.4, 31.8
     - 214.8, 28.4
     - 220.5, 28.2
   * - bank tree, pin to ``wclk`` (register-file branch)
     - 115.6
     - 115.7
     - 115.4
     - 115.3
   * - reconvergence credit
     - 0
     - 0
     - 32.7
     - 33.2
   * - uncertainty
     - -33.4
     - -33.4
     - -33.4
     - -33.4
   * - register-file setup
     - -50.0
     - -50.0
     - -50.0
     - -50.0
   * - slack
     - +31.2
     - +14.5
     - +17.4
     - +34.1

.. list-table:: Base bank, same path to ``wdata_in[51]``, SS func (ps)
   :header-rows: 1

   * - element
     - alone, sign-off's extraction
     - alone, flow's SPEF
     - flat, flow's SPEF
     - flat, sign-off's extraction
   * - launch clock at the bank's pin, arrival and slew
     - 16.0, 35.9
     - 16.1, 36.0
     - 247.5, 32.9
     - 253.6, 32.7
   * - bank tree, pin to ``forward`` CLK
     - 167.0
     - 167.4
     - 169.0
     - 168.7
   * - ``forward`` CLK to ``_06407_/Y`` (adder)
     - 598.5
     - 602.8
     - 602.8
     - 598.5
   * - ``_06407_/Y`` to ``_06500_/Y``
     - 216.8
     - 218.6
     - 218.6
     - 216.8
   * - ``rebuffer741`` and its net
     - 68.9
     - 69.1
     - 69.2
     - 68.9
   * - data path in all
     - 884.2
     - 890.5
     - 890.5
     - 884.2
   * - capture clock at the bank's pin, arrival and slew
     - 11.3, 31.6
     - 11.4, 31.7
     - 214.8, 28.4
     - 220.5, 28.2
   * - bank tree, pin to ``wclk``
     - 113.8
     - 114.0
     - 113.7
     - 113.5
   * - reconvergence credit
     - 0
     - 0
     - 32.7
     - 33.2
   * - slack
     - +85.4
     - +79.0
     - +81.9
     - +88.2

Every cell on the path is the same cell in all four runs, with the same
derates (0.95 and 1.05, and 0.90 and 1.10 on the register file's cell
delays, which leave its setup check alone) and the same register-file
Liberty (50 ps setup). With the same parasitics, the data path is identical
to the tenth of a ps alone and flat. Only the wires differ:

.. list-table:: Wire capacitance of nets on the path (fF)
   :header-rows: 1

   * - net (driver)
     - sign-off's extraction
     - flow's SPEF
   * - ``net591`` (``rebuffer591``, to both ways' sum register files)
     - 14.10
     - 15.61
   * - ``net590`` (``rebuffer590``, 10 loads)
     - 5.90
     - 6.56
   * - ``eco_saturate_net_2`` (``eco_saturate_2``)
     - 6.09
     - 6.59
   * - ``_02369_`` (``forward``, ECO bank)
     - 2.67
     - 3.06
   * - ``net741`` (``rebuffer741``, base bank)
     - 12.67
     - 12.94
   * - every net of the ECO bank
     - 11,557
     - 12,484
   * - every net of the ECO top
     - 139,367
     - 151,449

Cause
-----

Flat timing read the SPEF that the flow writes with the router's own
extraction. Sign-off extracts every level afresh in OpenROAD with the same
kit rules. Over all nets the router's extraction gives the bank 8.0% more
capacitance than sign-off's (the top 8.7% more) and 1.7% less resistance.
Extracting the ECO bank's layout again in OpenROAD with the same rules gave
sign-off's capacitance exactly, so the gap lies in the router's extractor
and not in the rules.

The gap differs from net to net, and the ECO path runs through the wrong
kind of net. The saturated bit 1 goes through ``rebuffer590`` and
``rebuffer591`` to the write data of both ways' sum register files, on a
net of 97 um with 62 um on M2 and M3, and there the flow's SPEF reads 10.7%
more wire. Those two stages switch with 90 to 200 ps edges, so they alone
lose 8.5 ps, and the adder and the saturation gates before them lose
another 7.6 ps. The base path ends on ``net741``, which runs 67 of its 77 um
on M5 and M6 and reads only 2.1% more, so the base loses 6.4 ps, spread
over the adder.

The bank's constraints do not assume a kinder clock than the top delivers.
The SDC's driving cell gives a slower edge at the pin (35.9 ps against the
top's 32.7 ps), and its late launch (16.1 ps) and early capture (11.3 ps)
leave 4.7 ps that no reconvergence credit returns. Flat, the credit returns
the whole spread of the shared path up to the delay stage (33.2 ps). Flat,
the launch branch inside the bank is 1.6 ps longer (2.5 ps of wire from the
delay stage to the bank's root buffer) and the capture branch 0.3 ps
shorter. The flat clock is therefore 4.7 - 1.6 - 0.3 = 2.9 ps kinder on
this path than the bank's own constraints, and sign-off of the bank alone
remains the bound. Uncertainty is 33.4 ps in both.

Fix
---

``scripts/flat_timing.py`` now times each level on sign-off's own
extraction, corner by corner: ``parasitics/SS.spef`` and ``FF.spef`` of the
level's sign-off run, found beside its build folder (``build/signoff/LEVEL``
for ``build/LEVEL``, ``build/eco/signoff/LEVEL`` for ``build/eco/LEVEL``),
or in the folders given by ``--bank-signoff`` and ``--top-signoff``. With
``--parasitics flow`` the script reads ``--bank-spef`` and ``--top-spef``
as before. The check fails when a sign-off SPEF is missing or empty, or (since
release 1.2, section "Later change") when that run's report does not list
the level's ``final.def`` with its present content, so ``make flat-timing`` now needs both levels'
sign-off runs first, which ``make signoff`` already runs ahead of its own
checks. ``checks.mk`` and ``scripts/flat_timing.tcl`` are unchanged.

No constraint changed, so the bank is not laid out again and its sign-off
stands as recorded.

After
-----

The changed script was run on the release 1.1 build with the arguments of
``make flat-timing`` and ``make flat-timing-eco``, two sessions at a time
on two threads:

::

   ECO  SS func: setup 34.1 ps (top to bank 199.7, bank to top 149.5, inside banks 34.1), hold 37.9 ps (top to bank 108.3, bank to top 89.2, inside banks 47.6), unannotated drivers 0, unconstrained endpoints 0  PASS
   ECO  FF func: setup 221.1 ps (top to bank 663.1, bank to top 613.8, inside banks 490.6), hold 9.2 ps (top to bank 35.5, bank to top 30.4, inside banks 11.9), unannotated drivers 0, unconstrained endpoints 0  PASS
   ECO  SS shift: setup 3335.0 ps (top to bank 6370.8, bank to top 6244.4, inside banks 8656.5), hold 37.9 ps (top to bank 102.0, bank to top 89.2, inside banks 47.6), unannotated drivers 0, unconstrained endpoints 0  PASS
   ECO  FF shift: setup 3509.8 ps (top to bank 6536.4, bank to top 6482.7, inside banks 9113.0), hold 9.2 ps (top to bank 29.9, bank to top 30.4, inside banks 11.9), unannotated drivers 0, unconstrained endpoints 0  PASS
   base SS func: setup 39.6 ps (top to bank 199.6, bank to top 149.6, inside banks 88.2), hold 37.9 ps (top to bank 109.1, bank to top 89.1, inside banks 47.6), unannotated drivers 0, unconstrained endpoints 0  PASS
   base FF func: setup 221.1 ps (top to bank 663.0, bank to top 614.8, inside banks 493.8), hold 9.2 ps (top to bank 35.3, bank to top 30.4, inside banks 11.8), unannotated drivers 0, unconstrained endpoints 0  PASS

.. list-table:: Flat timing before and after, against each level's sign-off (ps)
   :header-rows: 1

   * - figure
     - ECO before
     - ECO after
     - base before
     - base after
     - sign-off alone (ECO, base)
   * - setup inside banks, SS func
     - +17.4
     - +34.1
     - +81.9
     - +88.2
     - bank +31.2, +85.4
   * - setup top to bank, SS func
     - +190.1
     - +199.7
     - +190.0
     - +199.6
     -
   * - setup bank to top, SS func
     - +120.9
     - +149.5
     - +121.0
     - +149.6
     -
   * - hold, FF func
     - +8.7
     - +9.2
     - +8.7
     - +9.2
     - top +9.2, +9.2
   * - hold inside banks, FF func
     - +13.7
     - +11.9
     - +13.6
     - +11.8
     - bank +11.9, +11.8
   * - hold top to bank, FF func
     - +34.4
     - +35.5
     - +33.6
     - +35.3
     -
   * - hold bank to top, FF func
     - +31.4
     - +30.4
     - +31.4
     - +30.4
     -
   * - setup, SS shift
     - +3,325.8
     - +3,335.0
     - +3,325.8
     - not run
     - top +3,335.0, +3,335.0

Flat and alone now agree wherever both clock trees are the same: hold at
the top and inside the banks matches each level's sign-off to 0.1 ps, and
the in-bank setup path reads 2.9 ps better flat for the clock reason above.
Note that the flow's SPEF was not pessimistic everywhere: hold inside the
banks was 1.8 ps better on it than on sign-off's extraction. The base's
worst setup is the top's ``row_tvalid`` input path (+39.6 ps flat, +51.1 ps
at the top's sign-off), whose budget counts from a mean clock arrival that
includes the banks' registers flat. Port budgets are judged by each level's
sign-off.

The check was run twice on bad inputs, and both runs failed before any
session started:

::

   flat timing: cannot run: .../nothing/parasitics/SS.spef is missing or empty: run the level's sign-off first  FAIL
   flat timing: cannot run: .../old_signoff/parasitics/SS.spef is older than build/eco/agg_bank/final.v  FAIL

Release 1.2 replaced the date test (section "Later change" below): make had
written the ECO bank's unchanged layout again after its sign-off run, and
the check then refused an extraction of the same layout.

Not checked
-----------

The base shift sessions and the typical corner were not run. Only bank 0's
copy of the path was traced. The other seven banks use the same netlist and
SPEF and differ only in their clock. We did not find out why the router's
extractor gives more capacitance than sign-off's. The layers named above
come from two nets. The flow's own timing and repair steps, the ECO's last
repair on extracted wires included, still time on the router's extraction,
so they aim a few ps harsher than sign-off on long low-layer nets and a
little kinder on hold. The runs were made with the script directly and
not through ``make``. The summary lines above come from the script before
its parasitics lines were reworded, with the same timing.

Later change
------------

The first version refused a sign-off SPEF older than the level's netlist.
In release 1.2, make wrote the ECO bank's layout again, byte for byte the
same, after its recorded sign-off run had extracted it, and
``make flat-timing-eco`` failed on the dates:

::

   flat timing: cannot run: build/eco/signoff/agg_bank/parasitics/SS.spef is older than build/eco/agg_bank/final.v  FAIL

The check now compares content: the sign-off run's ``report.json`` lists
each input with its SHA-256, and the level's ``final.def`` beside the
netlist must be listed there with the hash it has now. A run still in
progress has no report, and fails the check. On a bad input (the ECO
bank's netlist against the base bank's sign-off run) it failed before any
session started:

::

   flat timing: cannot run: build/signoff/agg_bank/report.json does not list build/eco/agg_bank/final.def, so build/signoff/agg_bank/parasitics/SS.spef is not its extraction  FAIL

With ``--parasitics flow`` the date test on the flow's own SPEF stays.
