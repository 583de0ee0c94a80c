Bank load in the top's workload run
===================================

The bank power of the release (67.7 mW) comes from the top's workload run
(``+test=workload +seed=1``), with bank 0 as the measured instance. A
workload run of the bank's own testbench must put the same load on the bank
for its power to stay comparable. We counted that load at the ports of every
bank with a monitor (``tests/bank_load_monitor.sv``) that is bound into
``quelea_tb`` and reads ``dut.g_bank[N].u_bank`` through hierarchical
references. It runs only in this target and is not part of sign-off's bench.

The figures below are from ``make bench-bank-load`` on commit ``e038c1c``
with the monitor and the target added. The run ends in ``BENCH PASS`` and
prints ``FIGURE sustained_rows_pct 58.3``.

Windows
-------

Every window starts on the first cycle in which the bank's ``rst_n`` is
high. The whole window runs to the end of the run. The steady window ends
at the first ``ctl_flush`` after the bank's last update, so it leaves out
the flush of the full table and the closing flush of the empty one. It
still holds the flush of the empty table that the configuration load starts
before the first row. The rate window is the bench's own 15,000 cycles in
which it measures the sustained row rate.

Hits, inserts and spills come from a model of the two ways in the monitor,
cleared at each ``ctl_flush``. An update hits when its key is in one of the
ways of its index, is inserted when a way is free, and spills otherwise. In
every bank the model's spills equal the partials on ``spl_`` and its inserts
equal the flushed entries, so the split is exact for this run.

Figures
-------

Shares of gaps and of repeated indexes are taken over pairs of consecutive
updates. The mean columns are the eight banks' counts divided by eight.

.. list-table::
   :header-rows: 1

   * - figure
     - bank 0 whole
     - bank 0 steady
     - bank 0 rate window
     - mean whole
     - mean steady
   * - cycles
     - 17,578
     - 16,610
     - 15,000
     - 17,578
     - 16,610
   * - updates (``upd_valid``)
     - 9,069
     - 9,069
     - 8,413
     - 9,416
     - 9,416
   * - updates per cycle
     - 0.516
     - 0.546
     - 0.561
     - 0.536
     - 0.567
   * - ``upd_count`` of 1
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
   * - partials
     - 312
     - 312
     - 285
     - 207.9
     - 207.9
   * - flushed entries
     - 60
     - 0
     - 0
     - 62.6
     - 0
   * - trailers
     - 3
     - 1
     - 0
     - 3
     - 1
   * - ``spl_credit`` returns
     - 375
     - 313
     - 285
     - 273.5
     - 208.9
   * - ``ctl_flush`` pulses
     - 3
     - 1
     - 0
     - 3
     - 1
   * - ``ctl_idle`` high
     - 13.4%
     - 13.4%
     - 13.6%
     - 14.1%
     - 13.6%
   * - distinct (index, key)
     - 62
     - 62
     - 62
     - 64
     - 64
   * - hits
     - 95.9%
     - 95.9%
     - 96.6%
     - 97.1%
     - 97.1%
   * - inserts
     - 0.7%
     - 0.7%
     - 0.0%
     - 0.7%
     - 0.7%
   * - spills
     - 3.4%
     - 3.4%
     - 3.4%
     - 2.2%
     - 2.2%
   * - gap 0 (back to back)
     - 65.4%
     - 65.4%
     - 65.6%
     - 69.2%
     - 69.2%
   * - gap 1
     - 17.0%
     - 17.0%
     - 16.8%
     - 14.5%
     - 14.5%
   * - gap 2
     - 7.4%
     - 7.4%
     - 7.3%
     - 6.6%
     - 6.6%
   * - gap 3
     - 4.1%
     - 4.1%
     - 4.2%
     - 3.8%
     - 3.8%
   * - gap 4 to 7
     - 5.4%
     - 5.4%
     - 5.5%
     - 4.9%
     - 4.9%
   * - gap 8 to 15
     - 0.7%
     - 0.7%
     - 0.7%
     - 0.8%
     - 0.8%
   * - gap 16 or more
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
   * - same index as the previous update
     - 2.4%
     - 2.4%
     - 2.5%
     - 2.2%
     - 2.2%
   * - same index, back to back
     - 1.7%
     - 1.7%
     - 1.7%
     - 1.5%
     - 1.5%
   * - same index and key as the previous update
     - 1.5%
     - 1.5%
     - 1.6%
     - 1.7%
     - 1.7%

In the rate window the mean is 0.583 updates per cycle, which matches the
sustained row rate of 58.3% with eight sets over eight banks.

What the bank sees
------------------

The workload streams a pool of 64 rows, so each bank holds a fixed, small
set of keys and almost every update hits. Bank 0 takes 62 keys. Its first
update of 60 of them inserts, and the other two find their index full and
spill on every update (312 partials). Keys never merge in this run, so
``upd_count`` is 1 on every update and ``upd_sum`` is a single measure.

The banks differ more than the mean suggests, because the pool's keys hash
unevenly. Bank 0 is below the mean in rate and above it in spills:

.. code-block:: text

   bank_load spread bank0: steady rate 0.5460 spills 3.4% pairs 62
   bank_load spread bank1: steady rate 0.6406 spills 2.9% pairs 72
   bank_load spread bank2: steady rate 0.4952 spills 0.0% pairs 55
   bank_load spread bank3: steady rate 0.5275 spills 1.7% pairs 60
   bank_load spread bank4: steady rate 0.6043 spills 1.5% pairs 68
   bank_load spread bank5: steady rate 0.5734 spills 3.0% pairs 65
   bank_load spread bank6: steady rate 0.6181 spills 3.0% pairs 70
   bank_load spread bank7: steady rate 0.5300 spills 1.7% pairs 60

A bank workload meant to match the release figure should therefore follow
bank 0, not the mean. Note that six of the bank's register files account for
36 mW of the 67.7 mW at the specification's 6 mW each, whatever the load.

Limits
------

- The bank's sign-off configuration sets no power window, so we take the
  release figure to cover the whole run. The monitor starts at the bank's
  reset release and leaves out the cycles before it. We did not measure
  that stretch.
- The rate window follows the bench's ``measuring`` flag. The bench sets it
  in a process on the same clock edge, so its ends may be one cycle off.
- Only seed 1 was run. Other seeds draw other pools and move bank 0's
  figures.
- Sign-off's design check was not run on the monitor, since it is not in
  the bench's file list.
