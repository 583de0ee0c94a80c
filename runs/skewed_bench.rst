Skewed-key test: a third spilling set
=====================================

The bench's skewed-key test streams 240 rows of one hot key with all eight
sets active. The setup ``HOT_SETUP`` and the code banks of the hot key put
every set's update in bank 0. Before the rows, the test fills the hot key's
index with two other keys for each set that must spill. In the first pass
every set spills, and in the second only sets 0 and 7 do. Each partial of
the hot key carries its row number as its measure, so the order of the
partials shows the order in which the bank took the sets. The test expects
exactly 240 partials for each spilling set, prints set 7's share of the
first 48 partials, bounds every set's lag at five rows (``LAG_LIMIT``) and,
on the ECO revision, allows sets 0 and 7 to be overtaken at most once.

Cause
-----

The count is right only if no index other than those of the spilling sets
is full when the hot rows arrive. Nothing in the test made sure of that, and
we found two ways in which it was broken:

- The hot key can place two sets on the same index of bank 0. A set that
  shares the index of set 0 or set 7 then spills in the second pass as well.
- Every row of other keys also updates the seven other sets, at indexes the
  test does not choose. Two such updates on the index of a set that must not
  spill fill it, and that set spills too.

A sweep of seeds 1 to 100 in the simulator failed 11 seeds on each
revision, with the same seeds and the same counts on both. Every failure
was this count alone. Each key's total and every lag and order check still
passed. For the base runs:

.. list-table::
   :header-rows: 1

   * - test
     - seed
     - hot partials (480 expected)
     - extra spilling sets and cause
   * - skewed
     - 34
     - 960
     - 4 shares set 0's index, 3 shares set 7's
   * - skewed
     - 40
     - 1440
     - 1 and 3 share set 0's index, 4 and 6 share set 7's
   * - skewed
     - 43, 70
     - 960
     - one set on set 0's index, one on set 7's
   * - merge,skewed
     - 2, 6, 13, 19, 67, 93
     - 960
     - one set on set 0's index, one on set 7's
   * - merge,skewed
     - 61
     - 720
     - 1, whose index took the set 5 update of a row filling set 0 and the
       set 4 update of a row filling set 7

Seed 61 is the only failure of the second kind in this sweep. In
``merge,skewed`` the merge test draws from the same sequence first, so the
skewed test gets other keys and fails on other seeds.

Fix
---

The test now draws its keys so that the expectation holds by construction,
and every check keeps its bound:

- The hot key is drawn again, with each dimension's code bank as before,
  until the eight sets' indexes all differ. All eight hot keys are still
  checked to lie in bank 0.
- A row that fills a spilling set's index is drawn again while any of its
  updates in another set lands on the index of a set that must not spill.
  In the first pass every set spills, so nothing is drawn again there.

A draw is repeated only when the first one breaks one of these rules. A
seed whose first draws were good therefore runs the same rows as before. In
the sweep below 367 of the 400 runs printed the same figures and lags as
before the fix. The other 33 are the 22 failures and 11 runs that broke
a rule without harm before, with a single stray update or with two sets on
one index that added no spilling set.

Runs
----

``make bench-skewed-sweep THREADS=3 CPU_FIRST=8`` runs ``+test=skewed`` and
``+test=merge,skewed`` for every seed in ``SKEWED_SEEDS`` (1 to 100 by
default) on both revisions in the simulator, one thread a run. It writes
``results.txt`` with one line a run and fails if any run does not end with
exit status 0 and its own ``BENCH PASS``. The 400 runs took 7.5 minutes on
three cores.

.. list-table::
   :header-rows: 1

   * - test
     - revision
     - passed before
     - passed after
   * - skewed
     - base
     - 96 of 100
     - 100 of 100
   * - skewed
     - ECO
     - 96 of 100
     - 100 of 100
   * - merge,skewed
     - base
     - 93 of 100
     - 100 of 100
   * - merge,skewed
     - ECO
     - 93 of 100
     - 100 of 100

After the fix every set's largest lag was 0 or 5 rows on both revisions.
Sets 0 and 7 were overtaken 0 times in all 200 ECO runs, while set 7 was
overtaken 5 times in every base run, which the test only prints. The sign-off bench passed on both revisions. Its figure
``bench_skewed_set7_share_pct`` is unchanged, because seed 13 of
``+test=skewed`` draws the same keys as before:

::

   PASS  bench        16 of 16 items passed, 120 s
   figures: bench_sustained_rows_pct=57.9 bench_peak_rows_pct=100 bench_skewed_set7_share_pct=4.2

Before the fix the same target reported ``skewed sweep: 378 of 400 runs
pass`` and failed. With the simulator replaced by ``/bin/false`` it
reported 0 of 4 runs and failed. Each changed part of the test was also
seen to fail on a bad input, in scratch copies of the bench on the base
revision:

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - result
   * - hot key never drawn again
     - skewed, seed 34
     - "960 partials of the hot key, 480 expected"
   * - filling rows never drawn again
     - merge,skewed, seed 61
     - "720 partials of the hot key, 480 expected"
   * - one partial more expected
     - skewed, seed 13
     - "1920 partials of the hot key, 1920 expected" (the message prints
       the unchanged figure) and the same for 480
   * - ``LAG_LIMIT`` of 4
     - skewed, seed 13
     - "set 7 fell 5 rows behind the newest row in its bank", for sets 1
       to 7 in the first pass and set 7 in the second

The fixed-order mutant is still killed. ``make bench-mutant-order`` passed
the patched RTL on the ECO revision's skewed run and failed the mutant
with the order check:

::

   patched RTL: skewed run passes
   BENCH FAIL alternating order: set 7 overtaken 5 times and set 0 0 times, at most 1 allowed (at 7804433)
   mutant tests/cases/alloc_fixed_order.patch killed

The mutant also failed the same check with seeds 34 and 40 of ``skewed``
and seeds 13 and 61 of ``merge,skewed``, which had failed on the count
before.

Sign-off runs the bench in Verilator, which draws other keys for the same
seed. We ran the same 400 runs by hand on the Verilator builds of the two
sign-off bench runs above, and on builds of the bench before the fix made
with the same command line. Before the fix 388 of 400 passed. ``skewed``
failed with seeds 10, 61, 72 and 88 and ``merge,skewed`` with seeds 19 and
21, on both revisions, each with 720 or 960 hot partials. After the fix all
400 passed.

``make ci`` now runs the target for seeds 13, 19, 34 and 61 as the step
``ci-skewed-bench``. Each of them failed before, and seed 19 failed in both
simulators. These 16 runs took 19 seconds on three cores and all passed.

Not run
-------

The Verilator sweep has no make target. It was run by hand on the builds
that sign-off left in its output folder. The make target and the CI step
run the simulator only. No other test of the bench changed, and the rest of
the run lists ran only as part of the sign-off benches above.
