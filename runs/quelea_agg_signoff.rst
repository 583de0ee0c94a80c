Top sign-off: first three whole runs
====================================

Every run read the routed top with the banks by their published views and
GDS. The first ended with ten failed checks, three of which were the flow's.
The second, on a layout rebuilt with those three mended and with the bank
as rebuilt in between, ended with four, two of them from the scan chains'
numbering in the constraints. The third, on a layout rebuilt with the
corrected constraints, leaves only the static IR drop and the record, both
on the pending list, and a pending row that nothing fails under any more.

First run
---------

::

   FAIL  lvs          fail gds/cells: agg_bank is not drawn as in its library
   FAIL  drc          fail gds/cells: agg_bank is not drawn as in its library
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: row_tuser[0], row_tvalid
   FAIL  slack        fail removal/shift/SS: -0.050219 ns, rst_core_n to u_core_reset_sync.first_stage$_DFF_PN0_/RESETN
                      fail hold/shift/SS: -0.17416 ns, u_output_fifo.read_gray[3]$_DFFE_PP_/QN to
                           u_output_fifo.u_read_gray_sync.first_stage[3]$_DFF_P_/D; 7 of 35301 endpoints miss
   FAIL  crossings    fail unlisted/func: g_bank[1].g_chain_next.u_spill.g_entry[2].value[1] (clk_core) to scan_out[23] (clk_noc)
   FAIL  constrained  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[24] ... scan_in[31]

The bank was rebuilt two minutes after the run started, so its GDS no longer
matched the copy merged into the top. Rebuilding the top's GDS mends that.

Placement's logic rebuilding had tied ``row_tvalid`` and ``row_tuser[0]``
straight to gates beside their port buffers. The port nets are now held
(``set_dont_touch``) as soon as the ports are buffered.

The flow timed only its own constraints, the functional ones with the test
inputs free. Those keep the reset ports' hold exception and the false hold
paths between the clocks, so the shift mode's reset removal and its
clock-to-clock hold were never repaired. The clock tree, routing and finish
steps now load the shift constraints as a second mode with their own SS and
FF scenes, and repair and report across all four. Hold repair then padded
the seven synchronizer inputs by about 270 ps and the reset synchronizers'
reset pins, with setup still met.

The crossing into ``scan_out[23]`` and the unconstrained scan ports come from
the constraints, which still number the top's chains as 16 to 22 for
``clk_core`` and 23 for ``clk_noc``. The interface numbers them 16 to 30 and
31, and the layout follows the interface. The other failures of this run
(gatesim on the bank's credit assertion, levels, record, ir) are not the
layout's, or are covered in the IR record.

Second run
----------

::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  crossings    fail unlisted/func: ... (clk_core) to scan_out[23] (clk_noc)
   FAIL  constrained  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[24] ...
   FAIL  ir           fail drop/VDD: 39.57 % (at most 0.8), 277 mV at g_bank[6].u_bank
   ERROR record       error run: runs/signoff.csv has no row for quelea_agg
   SIGNOFF FAIL quelea_agg (not signed off): 26 passed; failed: crossings, ir, constrained, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 1
     - run 2
   * - setup slack, func, SS
     - 0 ns or more
     - 0.046 ns
     - 0.044 ns
   * - hold slack, func, FF
     - 0 ns or more
     - 0.0085 ns
     - 0.0064 ns
   * - hold slack, shift, SS
     - 0 ns or more
     - -0.174 ns
     - 0.014 ns
   * - removal slack, shift, SS
     - 0 ns or more
     - -0.050 ns
     - met
   * - setup slack, shift, SS
     - 0 ns or more
     - 5.83 ns
     - 3.49 ns
   * - clock arrival, clk_core, SS, TT and FF
     -
     - 413, 293, 225 ps
     - 457, 322, 246 ps
   * - port register skew, clk_core, SS
     - 30 ps or 5%
     - 10.2 ps
     - 14.3 ps
   * - clock slew at TT
     - 60 ps
     - 32.7 ps
     - 32.6 ps
   * - router violations
     - 0
     - 0
     - 0
   * - DRC markers outside the stock classes
     - 0
     - bank cell differs
     - 0
   * - static IR drop
     - 0.8%
     - 39.6%
     - 39.6%
   * - placed cells
     -
     - 84,820
     - 87,892
   * - utilization
     -
     - 67.4%
     - 67.9%
   * - power
     -
     - 560 mW
     - 561 mW, 540 of it in the banks

Every setup, hold, removal, slew, skew and port check passes in both modes at
SS, TT and FF. The hold into the banks is timed against their views and
passes with the rest.

Third run
---------

With the constraints numbering the chains 16 to 31, the crossing into
``scan_out[23]`` and the unconstrained scan ports are gone. A partial run on
the second layout had found one hold miss left by the renumbering
(-13.6 ps at FF, ``scan_in[31]`` into ``u_output.data[63]`` SI), since that
port had no delay while the layout was repaired. The rebuild repairs it
(+12.0 ps in the flow).

::

   PASS  crossings    7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row quelea_agg:slack: remove the row
   OPEN  ir           fail drop/VDD: 39.55 % (at most 0.8), 277 mV at g_bank[6].u_bank
   OPEN  record       error run: runs/signoff.csv has no row for quelea_agg
   SIGNOFF FAIL quelea_agg (not signed off): 27 passed; failed: slack; open: ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 3
   * - setup slack, func, SS
     - 0 ns or more
     - 0.0435 ns
   * - hold slack, func and shift, FF
     - 0 ns or more
     - 0.0073 ns
   * - hold slack, func and shift, SS
     - 0 ns or more
     - 0.021 ns
   * - setup slack, shift, SS
     - 0 ns or more
     - 3.49 ns
   * - clock arrival, clk_core, SS, TT and FF
     -
     - 431, 308, 238 ps
   * - port register skew, clk_core, SS
     - 30 ps or 5%
     - 13.3 ps
   * - clock slew at TT
     - 60 ps
     - 32.7 ps
   * - DRC markers outside the stock classes, router violations
     - 0
     - 0 and 0
   * - static IR drop
     - 0.8%
     - 39.5%
   * - placed cells, utilization
     -
     - 87,182, 67.8%
   * - power
     -
     - 561 mW

Not checked here: the shift mode's own constraints for the scan ports 24 to
31, which have none, and every figure inside a bank, which is timed by its
views alone.
