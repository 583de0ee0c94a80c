Bank sign-off: first whole runs
===============================

The routed bank went through two whole sign-off runs, the first with a
quarter of every layer held back in global routing and the second with the
reserve on M2 to M5 only (see the routing record). Both end in SIGNOFF FAIL
on the same two checks, neither of which the layout decides. Every layout,
timing and deck check passed in both.

::

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: BENCH FAIL key 002125b32a968 of period 2:
                sum 1436a583e143cd89 count 2160300540 maximum fef9224a, expected 6d64993d45ad0d3c 4007364917 fef9224a
           fail final/test=workload,seed=1: fails from seed1, seed2, seed3: (the same line)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for agg_bank: run once with --record, and commit it
   SIGNOFF FAIL agg_bank (not signed off): 26 passed; failed: gatesim, record

gatesim fails on the synthesized netlist exactly as on the routed one, in
all twelve bench runs, from each of the three random start states but not
from all ones, while the RTL bench, the proof against the RTL and the
equivalence of the two netlists pass. The fault therefore lies before layout,
in the RTL or its bench. The wrong counts (2,160,300,540 for an expected
4,007,364,917) look like accumulator words that a new key did not overwrite,
but that has not been traced. The record check wants a row in
``runs/signoff.csv``, which only a run with ``--record`` writes.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 1
     - run 2
   * - setup slack, func, SS
     - 0 ns or more
     - 0.071 ns
     - 0.072 ns
   * - hold slack, func, SS
     - 0 ns or more
     - 0.029 ns
     - 0.030 ns
   * - hold slack, func and shift, FF
     - 0 ns or more
     - 0.006 ns
     - 0.008 ns
   * - setup slack, shift, SS
     - 0 ns or more
     - 6.43 ns
     - 6.43 ns
   * - clock arrival at SS, TT and FF
     -
     - 202, 140, 106 ps
     - 200, 139, 105 ps
   * - port register skew
     - 30 ps or 5%
     - 2.9 ps
     - 3.0 ps
   * - clock slew at TT
     - 60 ps
     - 35.1 ps
     - 35.2 ps
   * - router violations (sign-off's checker)
     - 0
     - 0
     - 0
   * - DRC markers outside the stock classes
     - 0
     - 0
     - 0
   * - static IR drop
     - 1.2%
     - 1.05%
     - 1.05%
   * - utilization
     -
     - 78.7%
     - 78.7%
   * - wire length
     -
     - 62,126 um
     - 61,644 um

The worst setup path runs from ``u_accumulate.forward`` into the write data
of ``u_way0_count_max``, which the register file branch clocks 25 ps early
(see the clock tree record). The worst hold paths are scan inputs in and
beside the spill queue. Hold at FF rests on the 10 ps margin of the flow.

Not judged here: the six markers between abutted register files that the
routing step reports, which sign-off's checker does not count, and every
figure through the register files, which rest on their typical-only view.
No flat timing with the top was run.
