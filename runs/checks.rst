Own checks: first runs on the placed bank and top
=================================================

The sign-off command does not judge the floorplan targets, the scan chains,
the SLVT share or the reset state of the outputs, so the project checks them
itself. The floorplan and chain checks read a level's DEF with the kit's LEF
files where they lie, and the level's flow settings. The SLVT check counts
cells in a netlist. The scan shift and reset checks are simulations from an
unknown state: the first shifts a random pattern through every chain of the
bank's placed netlist with the kit's cell models, and the second resets the
RTL top for the minimum length and watches ``row_tready``, ``res_tvalid``
and ``res_tlast`` for 400 core cycles.

.. list-table::
   :header-rows: 1

   * - make target
     - reads
   * - ``check-floorplan-bank``, ``check-floorplan-top``
     - placed DEF, synthesized netlist, flow settings, routing limit
   * - ``check-chains-bank``, ``check-chains-top``
     - placed DEF
   * - ``check-vt``
     - latest netlist of each level
   * - ``scan-shift-bank``
     - placed netlist, with the chain lengths traced in its DEF
   * - ``reset-x``
     - RTL of the top

Every check was first run on the placed bank (stage 5, 5,496 synthesized
cells) and on the placed top (52,553 synthesized cells of its own).

Results on the design
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - level
     - figure
     - result
   * - utilization at start
     - bank
     - 43.7% (target 45%, rounding allows 2 points below)
     - pass
   * - outline
     - bank
     - 79.06 x 54.27 um, aspect 1.457 (1.5 within 5%)
     - pass
   * - register file pin edges
     - bank
     - channels of 8.87 um or more (at least 8.00 um)
     - pass
   * - keep-outs
     - bank, top
     - no cell in a 1.0 um halo
     - pass
   * - pins
     - bank
     - 323 of 323 on the south edge, ``upd_*`` 8.2 to 35.6 um, ``spl_*``
       43.4 to 69.5 um
     - pass
   * - M6 band
     - bank
     - 19.63 um, 283 of 848 M6 tracks free (33.4%)
     - pass
   * - routing layers
     - bank, top
     - highest M6 and M7
     - pass
   * - bank rows
     - top
     - 4 north and 4 south, port edges facing the spine
     - pass
   * - pins
     - top
     - 131 ``row_*`` pins west, 259 ``res_*`` pins east
     - pass
   * - channels
     - top
     - widest 10.37 um (at most 12 um)
     - pass
   * - SLVT share
     - bank, top
     - 0 of 6,673 and 0 of 71,942 cells
     - pass
   * - scan chains
     - bank
     - 2 chains of 1,195 and 1,194 flops in ``clk_core``, none outside
     - pass
   * - scan chains
     - top
     - 16 of 32 chains, 17,079 flops outside
     - **fail**
   * - scan shift
     - bank
     - 1,198 and 1,199 bits compared, none wrong
     - pass
   * - reset from X
     - top RTL
     - ``row_tready`` rises 137 core cycles after the resets, nothing
       unknown
     - pass

The top's chain check fails because the top has no scan step yet. Its 16 bank
chains pass straight through the banks and are numbered as the interface's
"Ports" section says, but chains 16 to 31 end at their scan input:

::

   count        16 of 32 scan inputs reach their own scan output (chains wanted 32)  FAIL
                  chain from scan_in[16]: 0 scan links after scan_in[16]
   outside      17079 flops outside the chains, 4 of them reset synchronizer flops  FAIL
   ends         no chain may end on a synchronizer's first stage (12 first stages in the level)  PASS

The floorplan, chain and SLVT checks also pass on the routed bank, where the
M6 band holds no signal wire (the lowest M6 signal wire is at 19.73 um) and
the scan shift passes on the routed netlist with its clock tree.

Bad inputs
----------

Each check was run once on an input with a single fault. The SLVT case is a
hand-written netlist in ``tests/cases``. The others are edits of the built
design, written by ``tests/cases/make_bad_inputs.py --out FOLDER``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - line printed
   * - floorplan, pins
     - bank DEF with ``spl_valid`` moved to the north edge
     - ``spl_valid is off the south edge, at y 54.186 um``
   * - floorplan, register files
     - bank DEF with ``u_way0_count_max`` turned from FN to N
     - ``u_way0_count_max.u_macro (N) faces 0.00 um to the W``
   * - floorplan, M6 band
     - bank DEF with the band's top lowered to 12 um
     - ``171 of 848 M6 tracks free (20.2%, at least 33.3%...)``
   * - floorplan, routing layers
     - bank DEF with ``ctl_idle`` on M7
     - ``highest layer M7 (limit M6)``
   * - floorplan, channels and keep-outs
     - top DEF with bank 3 moved 5 um east
     - ``widest 15.37 um (north row between banks at 268.3 and 283.6 um)``
       and 269 cells within the halo
   * - floorplan, unreadable input
     - a DEF that does not exist
     - ``cannot run: no DEF at ...``
   * - SLVT share
     - ten cells, four of them SLVT
     - ``SLVT 4 of 10 cells (40.0%, at most 28%)``
   * - scan chains
     - bank DEF with the scan input of the 601st flop of chain 0 cut
     - ``1 of 2 scan inputs reach their own scan output`` and
       ``595 flops outside the chains``
   * - scan shift
     - bank netlist with the same flop's scan input tied to ``scan_in[1]``
     - ``chain 0: 1195 flops, 1198 bits compared, 622 wrong``
   * - reset from X
     - RTL copy whose ``res_tlast`` has no reset
     - ``RESET X FAIL: 333 unknown and 0 early control outputs``

Each line above came with a failing exit status. A chain's clock domain, its
scan enable and the rule on synchronizer first stages were not seen failing
on a bad input.

Synchronizer first stages
-------------------------

At first the chain check took every flop fed from another clock through logic
as a synchronizer's first stage. On the top this found 197, of which 185 are
the output register's data flops, which take the FIFO's words through the
read multiplexer and are not synchronizers. The rule now takes a flop fed by
exactly one flop of another clock, which finds the four bits of each Gray
pointer synchronizer and the two bits of each handshake synchronizer.

.. list-table::
   :header-rows: 1

   * - rule
     - first stages on the top
   * - any flop of another clock in the data cone
     - 197
   * - exactly one flop of another clock in the data cone
     - 12

Assertions before the reset arrives
-----------------------------------

Run from X, the RTL's own assertions in the bank (spill queue, credit counter
and control) failed in the first five core cycles of every bank. Their
``disable iff (!reset_n)`` does not disable them while the bank's reset is
still unknown, and the bank gets its reset through the spine's pipeline. The
reset testbench therefore turns the design's assertions off until both resets
have ended, and they stay on for the 400 cycles that follow.

Clock trees and utilization against the plan
--------------------------------------------

``make clock-metrics-bank`` and ``make clock-metrics-top`` time each routed
level with its extracted parasitics in one session for every corner and mode
that the plan lists (bank SS, TT and FF, top SS and FF, both modes), and
compare the figures with the limits of the plan's "Clock trees" section. The
top reads the bank views that its layout was built with. Both modes gave the
same figures everywhere, so only one is shown.

The bank was run twice, on the layout that the sign-off record describes and
on the one rebuilt with low-threshold clock buffers. The top is the third
back-end pass.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - bank, earlier tree
     - bank, low-threshold tree
   * - utilization
     - 66.5% to 80.7%
     - 78.48%
     - 77.00%
   * - mean insertion, SS, TT, FF
     - at most 220, 150, 110 ps
     - 194.7, 135.0, 102.1 ps
     - 159.0, 117.7, 95.0 ps
   * - skew, SS, TT, FF
     - at most 25 ps
     - 20.3, 16.9, 16.5 ps
     - **26.6**, 24.4, 23.1 ps
   * - slew, SS, TT, FF
     - at most 50 ps
     - 49.2, 38.6, 34.5 ps
     - 47.9, 33.9, 28.7 ps

.. list-table::
   :header-rows: 1

   * - figure, top
     - plan
     - SS
     - FF
   * - utilization
     - 61.2% to 83.0%
     - 67.83%
     - 67.83%
   * - ``clk_core`` mean insertion
     - at most 490 and 255 ps
     - 421.5 ps
     - 230.2 ps
   * - ``clk_core`` skew, with the banks' leaves
     - at most 75 ps
     - 63.4 ps
     - 30.4 ps
   * - ``clk_core`` slew
     - at most 50 ps
     - **60.2 ps**
     - 46.4 ps
   * - ``clk_noc`` mean insertion
     - at most 200 and 100 ps
     - 159.8 ps
     - 81.3 ps
   * - ``clk_noc`` skew
     - at most 25 ps
     - 4.9 ps
     - 4.0 ps
   * - ``clk_noc`` slew
     - at most 50 ps
     - **79.4 ps**
     - 40.3 ps

The utilization matches sign-off's figure for the same layouts (78.48% and
67.83%), and the earlier bank's insertion and skew at SS are within 2 ps of
sign-off's (193.1 and 20.2 ps). The script run in OpenROAD on the bank's DEF
gave the same figures within 0.2 ps.

Three things miss the plan. The top's slew is over at SS at clock gates and
flops of the chain stages. Two leaf buffers (``clkbuf_leaf_13_clk_core``
with 15 loads and ``clkbuf_leaf_18_clk_core`` with 19) drive the clock gates
of the chain stages in front of banks 1, 2 and 6 and banks 3 and 7 at 51 to
60 ps, and 192 flops' clock pins are between 50 and 52 ps.
The only ``clk_noc`` clock gate, the output register's, hangs on the port net
itself beside the tree's first three buffers, and gets 79.4 ps. The bank's
low-threshold tree is 1.6 ps over its skew at SS, where the earlier tree had
20.3 ps.

::

   # clk_core: worst gate slew 60.2 ps at g_bank[1].g_chain_next.u_spill.u_out_gate.u_icg/CLK
   # clk_core: worst flop slew 52.0 ps at g_bank[0].g_chain_start.u_spill.g_entry[1].value[12]$_DFF_P_/CLK
   # clk_noc: worst gate slew 79.4 ps at u_output.u_gate.u_icg/CLK
   quelea_agg SS func clk_noc slew_ps 79.4 (plan 0 to 50)  FAIL
   agg_bank SS func clk_core skew_ps 26.6 (plan 0 to 25)  FAIL

The comparison was seen to fail on three bad inputs. A copy of the plan with
the bank's skew at TT tightened from 25 to 20 ps failed on the two TT
figures (24.4 ps). The bank's tables with one figure made unreadable and one
session's table removed failed on the unparsed line and the five missing
figures. A run pointed at a folder without a layout stopped every session
and failed on all 24 missing figures.

::

   agg_bank TT func clk_core skew_ps 24.4 (plan 0 to 20)  FAIL
   .../agg_bank_TT_shift.txt:13: unparsed line: agg_bank TT shift clk_core slew_ps n/a
   clock plan agg_bank: 0 figures outside the plan, 24 missing, 1 other faults: FAIL

Not measured: the top at TT, the ECO revisions, and the slew at the inputs of
the tree's own buffers. A bank's tree delay comes from its view's rising-edge
tables, at the slew of the rising edge at its pin.
