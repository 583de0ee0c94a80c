Allocator order: longest waits and the fixed-order mutant
=========================================================

The design review's DR-25 asked for a bench run on the ECO revision that
reports each set's longest wait in the two cases where alternation bounds
nothing, and DR-26 for a mutant in ``lane_beats`` that the ECO bench must be
seen to kill. Both are runs of their own beside sign-off's bench, whose
files stay as signed off: ``tb/quelea_wait_tb.sv`` is a bench top that
reuses the bench package, and ``tb/quelea_wait_monitor.sv`` is bound into
``quelea_agg``.

A wait runs from the clock edge at which a row is taken on ``row_`` to the
edge at which the allocator grants its update to the bank (its lane FIFO
pops it). The wait inside the lane FIFO was one cycle less in every run.
Rows are offered in every cycle.

- Case 1: eight sets; sets 0 and 7 each carry one hot key in one bank, sets
  1 to 6 draw from 64 resident keys, so about an eighth of their updates
  reach the hot bank. Sets 0 and 7 alone put two updates a row on one bank,
  so rows are taken at 33 to 37 per 100 cycles.
- Case 1h: the same, with only one key of each of sets 1 to 6 in the hot
  bank. This is the form of the case at about half of peak.
- Case 2: every set's hot key lies in one bank as the third key of its
  index, so every update spills.

The monitor asserts each revision's order in every cycle after reset: on
the ECO revision the lowest and the highest lane aiming at a bank with a
credit are each granted within two cycles, on the base the lowest at once.
It reads the allocator's ``credit_ok`` for "has a credit", so that part of
the check looks inside the design. Case 2 also asserts the interface's
six-row bound. Every watched update must be granted, each set must stay in
one lane, and the totals are checked at the flush.

Run
---

``make bench-waits THREADS=1 CPU_FIRST=14 BENCH_OUT=build/lead/bench`` at
commit ``f8a51c0``, seeds 1, 2
and 3, 3,000 rows per case-1 run and 800 per case-2 run; every run ended
``BENCH PASS`` with 0 order faults. Longest wait in cycles, seeds 1/2/3:

.. list-table:: Case 1 (rows per 100 cycles: base 33.8/36.2/37.0, ECO 32.8/35.3/36.0)
   :header-rows: 1

   * - set
     - updates to the hot bank
     - base
     - ECO
   * - 0
     - 3000
     - 4/2/2
     - 12/10/10
   * - 1
     - 310/468/301
     - 7/6/6
     - 29/38/40
   * - 2
     - 521/253/258
     - 9/9/8
     - 43/56/49
   * - 3
     - 302/333/383
     - 10/9/8
     - 77/72/73
   * - 4
     - 484/318/450
     - 11/9/10
     - 64/88/74
   * - 5
     - 573/324/321
     - 12/10/10
     - 54/74/56
   * - 6
     - 662/592/406
     - 15/14/13
     - 36/38/43
   * - 7
     - 3000
     - 32/25/24
     - 10/10/10

.. list-table:: Case 1h (rows per 100 cycles: base 47.6/47.9/48.0, ECO 47.1/47.3/47.6)
   :header-rows: 1

   * - set
     - updates to the hot bank
     - base
     - ECO
   * - 0
     - 3000
     - 2/2/2
     - 10/10/10
   * - 1
     - 44/50/43
     - 6/6/6
     - 161/181/386
   * - 2
     - 52/36/40
     - 6/6/6
     - 164/177/189
   * - 3
     - 51/49/40
     - 8/6/7
     - 209/151/191
   * - 4
     - 60/54/42
     - 12/11/9
     - 220/217/403
   * - 5
     - 47/36/48
     - 8/10/8
     - 167/224/219
   * - 6
     - 45/44/43
     - 19/15/13
     - 116/153/387
   * - 7
     - 3000
     - 16/16/17
     - 10/10/10

.. list-table:: Case 2 (6.3 rows per 100 cycles; 800 updates a set, all to the hot bank)
   :header-rows: 1

   * - set
     - base
     - ECO
   * - 0
     - 2
     - 10/102/10
   * - 1
     - 10
     - 22/130/22
   * - 2
     - 22
     - 34/70/34
   * - 3
     - 34
     - 46/58/46
   * - 4
     - 46
     - 58/46/58
   * - 5
     - 58
     - 70/34/70
   * - 6
     - 70
     - 130/22/130
   * - 7
     - 138
     - 102/10/102

Case 1 bears out DR-25: on the ECO revision sets 1 to 6 wait 29 to 88
cycles with resident keys and up to 403 in case 1h, against at most 19 on
the base, and the wait grows as their share of the hot bank shrinks, so no
fixed bound holds for them. The ends (sets 0 and 7) wait at most 12 cycles
on the ECO revision, where set 7 waited up to 32 on the base. In case 2 one
order holds for the whole burst, descending with seed 2 and ascending with
seeds 1 and 3, as the interface says, and the six-row bound holds on both
revisions.

Mutant
------

``tests/cases/alloc_fixed_order.patch`` makes ``lane_beats`` return
``other < lane``, so both orders are ascending. ``make bench-mutant-order``
applies it to a copy of the patched RTL and passes only when the unmutated
ECO RTL passes the ECO bench's skewed run (``+test=skewed +seed=13
+revision=eco``, as in the ECO revision's run list) and the mutant fails
both that run and the wait bench:

::

   patched RTL: skewed run passes
   BENCH FAIL alternating order: set 7 overtaken 5 times and set 0 0 times, at most 1 allowed (at 7804433)
   BENCH FAIL lane 7, the highest contender for bank 1, waited two cycles with a credit (at 559128)
   mutant tests/cases/alloc_fixed_order.patch killed

Each of the new checks was seen to fail on a bad input: a patch that keeps
the behaviour (``(lane > other) ^ descending``) gave "mutant survives the
skewed run"; a patch that does not apply stopped the target; the base RTL
run with ``+revision=eco`` ended with 6,000 order faults; a copy with the
six-row limit tightened to five fired, since a five-row lag does occur.

Found on the way
----------------

- The interface said that with eight sets and eight lanes set *s* always
  travels in lane *s*. The lane pointer is not reset by a configuration
  beat, so set *s* travels in lane (*s* + *k*) mod 8; with
  ``+lane_offset=3`` sets 0 and 7 ran in lanes 3 and 2. The interface now
  says so and states its bounds for the sets in lanes 0 and 7.
- The sign-off bench's ``+test=merge,skewed +seed=13`` fails on both
  revisions ("960 partials of the hot key, 480 expected"). The cause is in
  the bench: ``test_skewed`` fills the hot key's index for sets 0 and 7
  with two other keys each and then expects exactly those two sets to
  spill, but nothing keeps the other sets' hot keys off those indexes. With
  that seed's hot key, set 3 shares index 0x1f8 with set 0 and set 4 shares
  0x330 with set 7, so four sets spill (240 partials each, none doubled, and
  every total per key is right). In a sweep of ``+test=skewed`` over seeds
  1 to 100, seeds 34, 40, 43 and 70 fail the same way on both revisions;
  the run lists (seed 13 alone) pass. The bench was frozen for the release
  runs, so the fix came after them. It is recorded in "Skewed-key test: a
  third spilling set".
- The kit's cell model carries its ``timescale`` into any file listed after
  it, which turned the skewed run into a false failure in one file order.
  ``bench.mk`` lists the model last.
- Every run prints "unique case: no item matches" from
  ``rtl/quelea_control.sv`` line 81, once, at time 0: the state register
  is reset synchronously and is unknown until the first ``clk_core`` edge
  under reset. Codes 6 and 7 of the state cannot be entered. Harmless.
- The simulator warns that the bench uses ``old_beat_held`` and
  ``fifo_reads`` before their declaration and that one ``initial`` block's
  variable needs ``static``; both are harmless here and left for the
  bench's next change.

Not run
-------

Only these runs were made on the ECO RTL of this base; the rest of the ECO
revision's run list runs in its sign-off. The order check of DR-26's fix
lives in this bench, not in sign-off's.
