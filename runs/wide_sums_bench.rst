Bench: wide sums and the overflow flag
======================================

Two mutants survived every bench run of the released tops. On both
revisions, survivor 19 held bit 58 of the read data of bank 6's way 1 sum
array at 0. On the ECO revision, survivor 26 held the clear of the overflow
flag at a trailer (``'push && kind == KIND_TRAILER'`` stuck at 0). Both need
a sum far above what rows can build in a bench run. A row adds less than
2^32 to a sum, so bit 58 takes at least 2^26 rows of one key, and passing
2^64 - 1 takes longer than the count takes to wrap (DR-10).

The new run ``test=wide_sums`` writes whole table entries into the register
file models before their rows arrive, and starts the scoreboard's totals of
those keys from the same values. With the count rounds of ECO 3 (see
below) it takes about 7 us of simulated time and 2 s of processor time, the
build included.

Preload mechanism
-----------------

Sign-off's design check refuses a bench that names anything below ``dut`` or
uses ``bind`` (its items ``bench/inside``), and CI runs that check. The
register files' names also differ between the builds that sign-off makes:

.. list-table::
   :header-rows: 1

   * - build
     - register file of bank 6, way 1 sum
   * - RTL (bench, coverage)
     - ``quelea_tb.dut.g_bank[6].u_bank.u_way1_sum.u_macro``
   * - synthesized and routed netlists (gatesim), bank as RTL
     - ``quelea_tb.dut.u_g_bank[6].u_bank.u_way1_sum.u_macro``
   * - mutant runs, flattened by Yosys
     - one escaped instance ``g_bank[6].u_bank.u_way1_sum.u_macro`` in ``dut``

A hierarchical reference can name only one of these. The run therefore
takes the register file's model from ``tb/fakeregfile_128x64_model.sv``,
which has the ports and read and write behaviour of
``rtl/macros/fakeregfile_128x64.sv`` and one more process. At time 0 each
instance joins ``quelea_tb_pkg`` with its path (``%m``), and then serves
single-word reads and writes that the bench requests through package
variables and an event.

Sign-off's configurations and design files are unchanged. They keep the RTL
model, so that sign-off's mutant check draws from the same code as before,
and its run list does not include ``wide_sums``, which fails at once on the
RTL model. The run is a make target of its own beside sign-off's bench, as
the allocator's wait runs are: ``make bench-wide-sums`` runs it on the
base, ECO and ECO 3 revisions (seeds 1 to 3 by default), and ``make
bench-mutant-sums`` applies two mutants and passes only if each run fails
(``make bench-mutant-count`` three more, on ECO 3). A first version put the
bench's model into the top's sign-off configurations in place of the RTL
model. That changed the mutant draw, which lost survivor 19 with the model's
code instead of killing it, so it was not kept.

The test places every model by the bank number after ``g_bank[`` and the
array name after ``u_wayN_``, which all three forms contain. It fails unless
exactly 48 models answer and each (bank, way, array) is found once, and it
reads every preloaded word back before any row is sent.

The test
--------

With one set and mask F, the keys ``base ^ j`` (j below 2048) fill every
slot exactly twice, so each slot gives the keys of its two ways. The history
register stands in for the array at the entry of the bank's last write, so
one key per bank at a third index is inserted and swept first. Then, in each
of two rounds, both ways of one index in all eight banks are preloaded:

.. list-table::
   :header-rows: 1

   * - entry
     - round 0 sum
     - round 1 sum
     - count
   * - way 0
     - 2^58 - k
     - 2^63 - k
     - FFFF0000 to FFFFFFFF
   * - way 1, four banks
     - 2^64 - 1 - k
     - random, bit 58 set, bit 60 clear
     - FFFFFFFE
   * - way 1, other four banks
     - random, bit 58 set, bit 60 clear
     - 2^64 - 1 - k
     - FFFFFFFE

Here k is at most 2^20, and every row's measure is at least 2^24. Each key
gets three rows: two in a row, so that the second sum comes from the history
register, and a third later from the array. The way 1 counts wrap to 1. The
flush then checks every total exactly: wrapped on the base revision, held at
FFFFFFFFFFFFFFFF on the ECO revision (``+revision=eco``). Each trailer's
``res_tdata[56]`` must equal the flag that the scoreboard predicts for its
bank in that period: set in the four banks that saturated, clear in the
others, and clear again in the next flush. A last flush after round 1
checks the second four banks' clear. On the base revision the flag is
predicted 0 everywhere.

Results
-------

On the RTL, seeds 1
to 40 of ``test=wide_sums`` passed on both revisions in Verilator, and seeds
1 to 30 in the simulator. Combined with ``config``, ``drain``, ``latency,merge``,
``skewed`` and itself (seeds 1 to 6) it passed on both revisions.

The preload was also run on the netlists, with copies of the flattened
netlists that the release sign-off wrote, built with sign-off's Verilator
options. Run ``test=latency,merge,wide_sums +seed=10`` passed from random
starts 1, 2 and 3 and from all ones on the base revision's synthesized and
routed tops and on the ECO revision's routed top.

``make bench-wide-sums bench-mutant-sums THREADS=1 CPU_FIRST=14`` at the
release candidate: all six runs ended ``BENCH PASS`` (seeds 1 to 3, both
revisions), and both mutants failed:

::

   BENCH FAIL trailer of bank 0 in period 4 has overflow flag 1 (at 1839415)
   both mutants killed

The first mutant (``tests/cases/sum_bit58_read.patch``) holds bit 58 of the
read data of every array of the bench's model at 0, which includes the
fault of survivor 19 (bank 6's way 1 sum array). The second
(``tests/cases/overflow_clear_stuck.patch``) is survivor 26 itself, the
clear of the flag at a trailer stuck at 0 on the ECO revision.

Sign-off's own mutant check keeps its draw, so survivors 19 (base and ECO
top) and 26 (ECO top) stay in its report, with the reasons of the records
"Top ECO: alternating allocator priority" and "Mutants of the bench"; the
release runs give its figures (record "Release 1.1"). The first version
above ran sign-off's mutant check with the bench's model on both tops
(``--only bench,coverage,mutants``): 29 of 30 caught on each, 26 killed, 24
and 29 proved equivalent, and one new undecided survivor, a lost reset of
``spill_credit`` in bank 4's port register. Those figures belong to the
changed draw and are not the project's.

Bad inputs
----------

Each check was seen to fail on a scratch copy in the build folder, with
``test=latency,merge,wide_sums +seed=10`` and the bench's model:

.. list-table::
   :header-rows: 1

   * - bad input
     - first failure
   * - base RTL, adder bit 58 held at 0
     - ``key 0e569ad3c01a7 of period 15: sum 00000001721264ed ..., expected 04000001721264ed``
   * - ECO RTL, flag clear removed
     - ``trailer of bank 3 in period 16 has overflow flag 1``
   * - base RTL, bank 6 way 1 sum read bit 58 held at 0 in the model
     - ``key 0e569ad3c05e5 of period 15: sum ca135aacf847c33d ..., expected ce135aacf847c33d``
   * - base RTL with the RTL model, which ignores the bench
     - ``0 register file models answer the bench, 0 placed, 48 expected``
   * - base RTL run with ``+revision=eco``
     - ``trailer of bank 7 in period 2 has overflow flag 0``
   * - ECO RTL run without ``+revision=eco``
     - ``trailer of bank 7 in period 2 has overflow flag 1``

Not run
-------

Sign-off runs neither the test nor its model, so its gatesim, coverage and
mutant checks do not see it. The netlist runs above were made by hand on
copies of the release build's flattened netlists with sign-off's Verilator
options, and the ECO top's synthesized netlist was not run. The bench's
model copies the RTL model's behaviour and must be kept in step with it by
hand; no check compares the two.

Counts at 2^32 - 1 (ECO 3)
--------------------------

ECO 3 holds a key's count at 2^32 - 1 instead of wrapping it, and the
bank's overflow flag then reports a held count as well as a held sum
(interface, section "ECO 3 revision: saturating count"). The base and ECO
revisions still wrap the count. The ECO 3 copy of the RTL, testbench and
interface is patched in ``build/eco3``, and its runs take
``+revision=eco3``.

After the two sum rounds, ``test=wide_sums`` runs three count rounds on
three fresh indexes, with entries preloaded a few counts below 2^32 - 1 and
small sums, so that the flag comes from the count alone. The scoreboard
holds the count at 2^32 - 1 on ECO 3 and sets the bank's flag whenever a
row would take it past. It adds rows one at a time, which gives the same
count and flag as the bank's merged updates, because a merged update
carries exactly when one of its rows does. On ECO 3 the way 1 counts of the
sum rounds (2^32 - 2 and three rows) are held too, so every bank flags
there.

.. list-table::
   :header-rows: 1

   * - round
     - entries and rows
     - checked
   * - single rows
     - In four banks one of: a pair of rows from 2^32 - 2 (the forwarded
       row carries), a pair from 2^32 - 1, one row from 2^32 - 1, a pair
       and a later row from 2^32 - 2. One bank passes 2^64 - 1 in its sum
       alone. The other eleven entries land exactly on 2^32 - 1 (one row
       from 2^32 - 2, or a pair from 2^32 - 3) or stay far below. The row
       from 2^32 - 1 is the last one before the flush beat.
     - counts, and the flag in exactly the five carrying banks
   * - after the flush
     - As soon as the first trailer of that flush is on ``res_``, the bench
       writes an entry at 2^32 - 1 into that bank and queues one row for it.
     - flag in that bank's trailer of the next flush
   * - merged updates
     - The seven other banks in turn: 64 rows of a key that spills, sent
       with ``res_tready`` low, then 64 rows of the preloaded key, released
       after 200 stalled cycles. They leave as updates of up to eight rows.
       Start 1 below the bound in the first bank (the first merged update
       carries), 30 to 32 below in the next five, 64 below in the last
       (lands exactly).
     - counts and flags
   * - core reset
     - One carrying entry in every bank, then a core reset of the minimum
       length and a flush.
     - no flag and no entry in any trailer

Two existing checks changed. An entry with count 0 now fails only where
the scoreboard does not expect 0, since the base and ECO revisions wrap
2^32 - 2 and two rows to 0. An unknown ``+revision`` fails the run. The
alternating-order check of ``test=skewed`` applies to every revision but
the base.

What the ports cannot reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No saturation can fall inside a flush or into the cycle of a bank's
trailer, because the top sends ``ctl_flush`` only after every update is
written and the bank takes no update until its trailer has left. A
scratch copy of the bench with a probe on the accumulate stage (not kept)
measured the closest the test gets, on seeds 1 to 5: a saturating write
274 core cycles before its bank's trailer enters the spill queue (the
sweep alone takes 256) and one 24 cycles after it. For the same reason a
flag cleared when the trailer enters the spill queue and one cleared when
it leaves on ``spl_`` look the same at the ports.

Whether an update took its count from the arrays or from the history
register cannot be seen at the ports either. Pairs of rows in consecutive
beats reach the bank in consecutive cycles, so a single forwarded row is
certain. Merged updates run back to back only while credits come home in
consecutive cycles, which depends on how the spill beats drain. The probe
counted, over seeds 1 to 30 on ECO 3:

.. list-table::
   :header-rows: 1

   * - update of the count
     - from the arrays
     - forwarded
   * - single row at 2^32 - 1
     - 30 of 30 runs
     - 30 of 30 runs
   * - single row landing on 2^32 - 1
     - 30 of 30 runs
     - 30 of 30 runs
   * - merged update crossing 2^32 - 1
     - 30 of 30 runs
     - 30 of 30 runs (1 to 4 a run)
   * - merged update at 2^32 - 1
     - 30 of 30 runs
     - 30 of 30 runs
   * - merged update landing on 2^32 - 1
     - 16 of 30 runs
     - 15 of 30 runs

Results
~~~~~~~

Runs on RTL with two threads on two cores:

.. list-table::
   :header-rows: 1

   * - command
     - seeds
     - result
     - wall time
   * - ``make bench-wide-sums``
     - 1 to 3, three revisions
     - 9 of 9 pass
     - 13 s
   * - ``make bench-wide-sums WIDE_SEEDS="1 2 ... 20"``
     - 1 to 20, three revisions
     - 60 of 60 pass
     - 95 s
   * - ``make bench-mutant-count``
     - 1
     - unpatched ECO 3 passes, three mutants killed
     - 6.5 s
   * - ``make bench-mutant-sums``
     - 1
     - both mutants killed
     - 2.9 s

The mutants of ``bench-mutant-count`` are patches of the ECO 3 RTL, applied
to a copy after the revision's own patches. A mutant counts as killed only
when its run ends with exit status 1 and a ``BENCH FAIL`` line, so a patch
that is missing or does not apply, a build that fails or a simulator that
dies makes the target fail. Each was killed on seeds 1 to 10 as well, in
the sum rounds, the single-row round and the merged round alike. A fourth,
``count_flag_clear_stuck`` (survivor 28 of the ECO 3 top's sign-off run, the
flag's clear at a trailer), was added later and killed on seed 1 (record "ECO 3 in metal: the
saturating count on the spares of the ECO bank", section "The ECO 3 top").

.. list-table::
   :header-rows: 1

   * - mutant
     - first failure (seed 1)
   * - ``tests/cases/count_written_only.patch``: the forwarded count wraps
     - ``trailer of bank 2 in period 2 has overflow flag 0``
   * - ``tests/cases/count_flag_sum_only.patch``: the flag ignores the count
     - ``trailer of bank 2 in period 2 has overflow flag 0``
   * - ``tests/cases/count_bound_low.patch``: the count stops at 2^32 - 2
     - ``key 0c6d448013172 of period 2: sum ffffffffffffffff count 4294967294
       ..., expected ffffffffffffffff 4294967295``

Three more mutants were tried on scratch copies only, seeds 1 to 10. One
that wraps forwarded merged updates alone and one that wraps merged updates
from the arrays alone both failed in the merged round only, and one whose
flag ignores the core reset failed in the core reset round only.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bad input
     - first failure
   * - ECO RTL run with ``+revision=eco3``
     - ``trailer of bank 2 in period 2 has overflow flag 0``
   * - ECO 3 RTL run with ``+revision=eco``
     - ``trailer of bank 2 in period 2 has overflow flag 1``
   * - base RTL run with ``+revision=eco4``
     - ``unknown revision eco4``
   * - base RTL with an entry's count sent as 0 when it is 3, ``test=config``
     - ``entry 7000a38000f1a with count 0``
   * - ``bench-mutant-count`` with a missing patch
     - ``count_missing: patch missing or not applied``
   * - ``bench-mutant-count`` with a patch that breaks the build
     - ``... survives (exit status 1)``
   * - ``bench-mutant-count`` with the ECO RTL as ECO 3
     - ``ECO 3 RTL fails the run``

Not run
~~~~~~~

Sign-off does not run the count rounds, as it does not run the sum rounds.
ECO 3 has no netlist runs. The NoC reset that loses a flagged trailer in
the output FIFO is not tested. In Verilator, seeds 1 to 3 of
``test=wide_sums`` passed on the ECO 3 RTL, and ``test=skewed +seed=13``
passed on it in the simulator with ``+revision=eco3``.

