The bank's own bench
====================

Until release 1.2 the three bank designs were tested where they stand, by
the top's bench with ``dut.g_bank[0].u_bank`` as the measured instance, so
the bank's inputs only ever saw what the top's logic sends. The bank now has
a bench of its own, ``tb/agg_bank_tb.sv``, written from the interface
(section "Bank interface" and its new contract subsections) without the
bank's RTL. The bank is ``dut``, and the bench plays the top: it holds eight
update credits, sends updates and flushes only where the contract allows,
and is the chain stage that returns spill credits, sometimes late. It keeps
a reference table of two ways of 128 indexes and checks every output at
every edge from edge 2 after ``rst_n`` falls: ``upd_credit`` against a count
of what the bank owes, ``ctl_idle`` against the contract's condition,
``spl_valid`` against the reference spill queue and credits, and every beat
field by field. The same file is the bench of ``agg_bank``,
``agg_bank-eco`` and ``agg_bank-eco3``. The sums and counts stay below their
bounds in every run, so it checks in every revision that no trailer carries
the flag. The bounds stay with ``make bench-wide-sums`` and ``make
bench-mutant-count``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - 20,000 cycles at the load that bank 0 takes in the top's workload
       run (record "Bank load in the top's workload run"): 0.55 updates a
       cycle over 62 keys, two of which find both ways taken, one row an
       update; a flush at the end
   * - ``test=forward``
     - the edge counts of one update on an idle bank and of one flush,
       then updates of one entry in consecutive cycles with merged counts up
       to 8, two entries of one index in turn, and three new keys on one
       empty index in consecutive cycles
   * - ``test=spill``
     - both ways of an index taken, further keys spill while the spill
       credits are held back and returned late; the eight-beat queue fills
       and the update credits run out
   * - ``test=flush``
     - a flush after partials have left the bank with their spill credits
       still out, one with no partials, one of an empty table and one of a
       full table
   * - ``test=reset``, ``test=reset_min``
     - ``rst_n`` alone in mid-traffic, with updates, spill credits and
       flushes offered in the reset window up to its last edge, the first
       update in the cycle after ``ctl_idle`` rises, and at most four
       partials sent with credits held; ``reset_min`` with ``rst_n`` low for
       one edge
   * - ``test=random`` (seeds 7 to 11)
     - random mixes of updates, credit delays and flushes on small key sets
   * - ``test=accumulate``
     - two entries of one index take merged updates near the largest
       measure back to back, so that the sums reach bit 49 and the counts
       bit 17

Each run takes well under a second in Verilator (0.38 to 0.39 s of
simulation for all twelve together in the recorded runs below).

Against the top's bench
-----------------------

Before the switch, each bank design's mutant verdicts from the new bench
were compared, mutant by mutant, with those of the top's bench in the
release runs at ``3bef97b``. The draw is the same (the RTL did not
change), and every mutant that the top's bench caught, the bank's bench
catches too, in all three designs. It catches two more in each:

.. list-table::
   :header-rows: 1

   * - design
     - top's bench at ``3bef97b``
     - bank's bench
     - newly caught
   * - ``agg_bank``
     - 26 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - 5 (``test=reset_min``), 10 (``test=spill``)
   * - ``agg_bank-eco``
     - 26 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - 5, 10
   * - ``agg_bank-eco3``
     - 25 of 30, control 19 of 20
     - 27 of 30, control 19 of 20
     - 5 (``test=reset``), 11 (``test=spill``)

Mutant 5 takes ``spl_credit`` into the port register during the bank's
reset, so a credit offered at the reset's last edge gives the bank a fifth
one, and the bench sees five beats out with its credits held. Mutants 10
and 11 (the same fault in the base and ECO 3 numbering) leave a write in B2
out of the busy term, so ``ctl_idle`` rises an edge before the contract's
*t* + 4::

   BENCH FAIL ctl_idle 0, expected 1 (cycle 754, 838448)

Survivors
---------

The recorded runs leave these survivors, each read against the contract:

* 12 (ECO 3: 13), bit 3 of the owed update credits left out of
  ``credits_owed``. It changes ``ctl_idle`` only while eight credits are
  owed. The count grows only at an edge at which an update is placed and a
  partial leaves together, so while it stands at eight that partial's spill
  credit cannot be home yet: it comes back at *s* + 1 at the earliest, is
  counted at *s* + 2, and by then the count is seven. ``ctl_idle`` is low
  either way, and no input sequence that the contract allows shows it.
* 18 (ECO 3: 19), bit 0 of the spill credits stuck in the busy term. It
  differs only with five spill credits in the bank, which needs a credit
  that answers no beat, and the contract forbids that.
* ECO 3's survivor 1, the forwarded count's saturation held off, shows only
  on a count within 16 of 2\ :sup:`32`. It is the long counter that the bar
  allows for. ``make bench-mutant-count`` kills the same fault on preloaded
  counts.
* ECO 3's control survivor 109, the history register's clock gate enabled
  in every cycle. In the base this mutant is proved to change no output and
  in the ECO revision it is set aside; in ECO 3 the proof did not end in its
  minute, so it counts as a survivor. No run of either bench has shown it,
  and it was not answered with a test.

Coverage and gate-level runs
----------------------------

From the bank's bench alone, the recorded runs reach 100% of the lines
(202) and branches (82) of the base bank, and 99.0% of lines and 98.8% of
branches in the ECO and ECO 3 banks. The one branch not taken is the
saturation (``sum_carry`` in ECO, ``sum_carry || count_carry`` in ECO 3),
which needs the bounds. Gate-level simulation of every run passed on the
synthesized and final netlists of each design, from three random starts
and from all ones (24 of 24).

Power
-----

The bank's power now comes from its own ``test=workload`` run. At the load
of bank 0 in the top's workload it reads 67.9 mW in the base, against the
67.7 mW of release 1.2 from the top's workload run, and 68.0 mW in the ECO
and ECO 3 banks (67.8 mW before).

Runs
----

Recorded whole runs at commit ``a478353`` with the bench in the working
tree (``make signoff-bank``, ``signoff-eco-bank``, ``signoff-eco3-bank``
with ``RECORD``, 5 jobs each, side by side, about 18 minutes). The bench
changed in two places while these runs went on, before it was committed in
``00e7b92``: the random key is drawn in two statements instead of one
concatenation (whose order of evaluation the two simulators may take
differently), and the closing line prints the update credits seen. So the
later parts of these runs (gate-level runs and mutants) may have built the
committed file and the earlier ones the version before. The release run
(``runs/release.rst``) runs the committed file alone::

   SIGNOFF PASS agg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS agg_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS agg_bank-eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1052 s    (agg_bank-eco3: 27 of 30, control 19 of 20)

So ``agg_bank-eco3`` is signed off, and its ``signoff/pending`` row is
removed.
