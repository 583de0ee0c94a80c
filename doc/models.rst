Protocol and pipeline models
============================

Two Murphi models check the places in Quelea-AGG where updates meet on one
key, one bank or one credit. The message model follows updates from the lanes
through the allocator, the banks and the spill chain to the output FIFO,
together with both kinds of credit and the flush. The pipeline model runs one
bank's read-modify-write pipeline cycle by cycle. Both are checked with rumur
by ``make model`` (``model/murphi/run.sh``, which takes the build folder as its
argument). It compiles each verifier with ``cc -O2 -mcx16`` for four threads,
gives each run five minutes, and fails on any error or time-out. The models
run outside CI.

Message model
-------------

``model/murphi/agg_messages.m`` has one rule for each thing a unit can do, and
the rules fire in any order, so every latency of the spine's registered wires
is covered. The allocator's rule is one allocator cycle. A bank's rule is one
bank cycle, in which the bank can take an update, send a spill beat and pulse
``upd_credit`` once, so two credits can fall due together and the owed count
has to hold the second. The table, spill queue and sweep of a bank are one
step each here. The pipeline model covers what happens inside them.

The allocator grants each bank to the lowest lane whose oldest entry aims at
it while the bank has a credit. Oldest entries with the winner's key merge
into the same update. A lane whose oldest entry did not go can send its second
entry to a bank that nobody took. Every other entry stays and requests again.
The flush control waits until the unit is drained, sends ``ctl_flush`` to every
bank, and ends the flush when the last trailer is written into the FIFO. The
checker sees every beat as the collector writes it, since the FIFO keeps
order.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes, entries looked at in each
     - 2, 2
     - 8, 2 of 6
   * - banks, chains
     - 2, 1
     - 8, 2
   * - indexes and ways in a bank
     - 1 x 2
     - 128 x 2
   * - keys
     - 4 (three hash to bank 0, one to bank 1)
     - any
   * - update credits, spill queue depth
     - 2
     - 8
   * - spill credits, chain stage buffer
     - 1
     - 4
   * - updates between two flushes
     - 5
     - any

Three keys on one index of two ways means that bank 0 spills, and four keys
with five updates allow a spill, a merge and traffic to both banks between two
flushes.

Checks. A message that its receiver does not expect stops the run: an update
at a bank that is sweeping, ``ctl_flush`` at a bank with an update in flight, a
beat into a full register, a credit beyond the count, a full spill queue, an
entry or trailer outside a flush. In every state, every update of a key is in
exactly one place (a lane, a bus, a way, a spill queue, a wire, a chain
register, the collector or the output), and the update and spill credits of
every bank add up to their counts. At the end of each flush the totals per key
written to the output equal the updates taken. No partial may follow a beat of
the flush, no entry may follow its bank's trailer, and a trailer's count must
equal its bank's entries. Rumur's deadlock check runs, and from every state a
state must be reachable in which a flush has finished.

Pipeline model
--------------

``model/murphi/bank_pipeline.m`` fires one rule per ``clk_core`` cycle with an
input: nothing, an update of one key with measure 1 or 2, or a flush sweep.
B0 reads the SRAMs at the edge at the end of its cycle. When B2 writes a way at
that same edge, the word read from that way is unknown. In B1 the history
register, which holds the write of the last edge, replaces the unknown words.
The key and valid bit of the write that B2 makes at the end of the current
cycle are taken from the B2 register. B1 then compares, picks a hit way, the
first free way or a spill, and sets the forwarding select when B2 writes the
way it picked. In the next cycle the history register holds that write, and
B2 adds the update to it when the select is set, else to the word chosen in
B1. The SRAMs are written at the end of B2. There are no stalls. A sweep reads
both ways, sends the valid ones, clears both and is followed by its trailer,
and the bank can take an update from the cycle after it.

The sizes are one index of two ways, three keys, a measure of 1 or 2, and a
sum and a count kept modulo 4.

Checks. No unknown word is used. Every update gets the outcome and way that an
unpipelined reference gives for the same sequence, and after every edge the
SRAMs equal the reference's table. For every key, the sum and count taken
less those sent out as partials and swept entries equal what is in the SRAMs
and in flight. No key is in both ways, and two inserts in consecutive cycles
never take the same way. After every sweep nothing of any key is left.

Results
-------

Both models were run by ``model/murphi/run.sh`` on this machine with four
threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 1,118,292
     - 4,213,465
     - 48 s
     - no error
   * - pipeline
     - 1,686,485
     - 11,781,769
     - 33 s
     - no error

Times vary by about a fifth from run to run (an earlier run took 59 s and
43 s). Generating and compiling both verifiers takes about half a minute
more. With six updates between flushes the message model grows to 4,252,760
states and 221 s, too close to the five-minute limit, so five is the size
kept.

To make sure the checks can fail, we ran copies of the models with one
mechanism taken out. Without the owed count (a second credit due in a cycle
is dropped), credit conservation fails after 36 rules. With a drain that waits
only for empty lanes, ``ctl_flush`` reaches a bank with an update in flight.
Without the history register, the key and valid forward, or the sum forward,
the pipeline model fails within five cycles.

Counterexample
--------------

One counterexample was found, against the drain condition of the
architecture (Flush and configuration), which waits for empty lanes, every
bank's credits home and empty spill chains and collector.

#. Updates of keys 2, 1 and 0, all of bank 0, are taken, then a flush beat.
   Keys 2 and 1 take both ways of bank 0.
#. Key 0 reaches bank 0, finds both ways taken and leaves on ``spl_`` as a
   partial. Its credit falls due in the same cycle.
#. The credit reaches the allocator while the partial is still in the
   registers between the bank's port and its chain stage.
#. The lanes are empty, all credits are home and the chain is empty, so
   ``ctl_flush`` goes out.
#. Bank 1 sweeps and its trailer reaches the collector first, and the partial
   of key 0 follows it. The partial leaves after a beat of the flush.

Fix. ``ctl_idle`` also requires all of the bank's spill credits to be home,
and the flush waits for every bank's ``ctl_idle`` as well. A partial then keeps
its bank busy until the chain stage has passed it on into the chain, where the
chain's own state holds the flush back. The model contains this fix and passes
with it.

Bench case. Rows whose last updates spill in several banks (three new keys on
one index of a bank), followed at once by a flush beat, with ``res_tready``
low for random stretches so that the chain stages fill. Every partial must
leave before the first entry or trailer of the flush.

Points for the specification
----------------------------

The models had to fix these points, which the interface specification does
not state.

* ``ctl_idle`` includes "all four spill credits home", and the drain that
  comes before ``ctl_flush`` waits for every bank's ``ctl_idle``.
* The model's drain check sees credits, ``ctl_idle`` and the chain registers
  in one instant. The hardware sees them through registers of different
  lengths, so the specification must say how the check stays safe, for
  example by sending ``ctl_idle`` along with ``upd_credit`` and holding the
  drained condition for as many cycles as the longest status path.
* Only oldest entries merge, and only with the winner of their bank. A second
  entry never merges. A lane whose oldest entry lost for lack of a credit can
  still send its second entry. Two second entries for one free bank go by
  lane priority. A merged update takes one credit.
* The bank pulses ``upd_credit`` in the cycle a credit falls due when it owes
  none, so the owed count never exceeds the credit count.
* The sweep stalls while the spill queue is full, and the trailer follows the
  last index. An update that reaches a sweeping bank is an error, because the
  top sends none until the last trailer is in the FIFO.
* The chain stage pulses ``spl_credit`` when it moves a beat from its buffer
  into the chain.
* A read and a write of one SRAM address at one edge give unknown read data,
  and the bank never uses it.
* One history register, valid only in the cycle after a write, serves both
  forwarding paths. B1 takes from it the write made at the edge of its read,
  and B2, one cycle later, the write of the cycle before. Sweep and valid-clear
  writes pass through it as well.

What the models leave out
-------------------------

* Resets, the valid clear after reset (the pipeline model starts after it),
  and the output FIFO's clock crossing.
* Masks, set counts and the hash. A load that changes the configuration is
  the same flush, and the keys go to fixed banks.
* The intake, ``row_tready`` and the fan-out of rows. Any lane can take an
  update of any key at any time.
* The second chain and the collector's chain bit, and the chain stage's
  alternation, which is left as a free choice.
* The maximum, which sits in the count word and takes the same path as the
  count.
* More than one index. A sweep of 128 indexes reads a new index every cycle,
  so its reads and writes never meet.
* Wide counters, which the models keep modulo 4 or up to five updates.
* Throughput and fairness, which the testbench measures.
