Quelea-AGG interface
====================

Quelea-AGG (``quelea_agg``) groups a stream of rows by up to eight grouping
sets and keeps, for every group, the sum, the count and the maximum of the
rows' measures. Rows come in on a 128-bit AXI4-Stream in ``clk_core``.
Results (partial aggregates, flushed table entries and one trailer per bank
at the end of a flush) leave on a 256-bit AXI4-Stream in ``clk_noc``. This
document says what is seen at the ports and is complete enough to verify the
unit from. The reference model (``model/agg_model.py``) follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 900 MHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_noc``
     - in
     -
     - NoC clock, 750 MHz, asynchronous to ``clk_core`` at any ratio
       (integration notes, "Clocks")
   * - ``rst_noc_n``
     - in
     - async
     - NoC reset, active low
   * - ``row_tdata[127:0]``
     - in
     - clk_core
     - row or configuration beat
   * - ``row_tuser[0:0]``
     - in
     - clk_core
     - 1 for a configuration beat
   * - ``row_tvalid``
     - in
     - clk_core
     - beat offered
   * - ``row_tready``
     - out
     - clk_core
     - beat taken when ``row_tvalid`` and ``row_tready`` are both high
   * - ``res_tdata[255:0]``
     - out
     - clk_noc
     - result beat
   * - ``res_tlast``
     - out
     - clk_noc
     - last trailer of a flush
   * - ``res_tvalid``
     - out
     - clk_noc
     - result beat offered
   * - ``res_tready``
     - in
     - clk_noc
     - result beat taken
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - test mode, bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in[31:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     -
     - scan chain outputs

Both streams follow the AXI4-Stream handshake: a source that raises
``tvalid`` holds the beat until it is taken, and ``tready`` may depend on
nothing that the source drives in the same cycle. ``row_tready`` comes
straight from a register (gated low by the core reset, see Resets), so it
never depends on the beat on offer.

Scan chains 0 to 15 run through the banks (bank *b*, chain *c* is chain
2\ *b* + *c*). Chains 16 to 30 hold the top's ``clk_core`` registers and chain
31 its ``clk_noc`` registers. No chain holds more than 2,000 flops.

Row beats
---------

A beat with ``row_tuser[0] = 0`` is a row.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - dimension code d0
   * - ``[23:12]``
     - dimension code d1
   * - ``[35:24]``
     - dimension code d2
   * - ``[47:36]``
     - dimension code d3
   * - ``[79:48]``
     - measure, unsigned
   * - ``[127:80]``
     - ignored

Every row updates one group in each active set. For set *s* (0 to S-1) the
masked key is the row's bits ``[47:0]`` with each dimension whose mask bit is
0 replaced by zeros. The tagged key is the 51-bit value
``{s[2:0], masked_key[47:0]}``.

Configuration beats
-------------------

A beat with ``row_tuser[0] = 1`` is a configuration beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[4s+3:4s]``, s = 0 to 7
     - mask of set *s*: bit *j* keeps dimension d\ *j*
   * - ``[34:32]``
     - number of active sets S, less one (0 means one set, 7 means eight)
   * - ``[35]``
     - flush: empty the table
   * - ``[36]``
     - load: take the masks and S from this beat
   * - ``[127:37]``
     - ignored

After a core reset, S is 1 and the mask of every set is ``4'hF``.

A configuration beat is taken like a row. The unit then accepts nothing more
until every row taken before it has been written into the table, every
partial of those rows has been written into the output FIFO, and the beat has
taken effect. The beat flushes the table when its flush bit is set, or when
its load bit is set and S or any of the eight masks, active or not, differs
from the one in use (a table never holds entries made under two
configurations). The flush runs under the
old configuration. Then, with load set, the new masks and S take effect.
A configuration beat with neither bit set only waits for the pipeline to
drain.

Hash
----

The tagged key T is hashed by a fixed XOR matrix into ten bits:
H[k] = XOR of the bits of (T AND M\ :sub:`k`), for k = 0 to 9. The bank is
H[2:0] and the index H[9:3].

.. list-table::
   :header-rows: 1

   * - k
     - M\ :sub:`k` (51 bits, hexadecimal)
   * - 0
     - ``05e66feb65b81``
   * - 1
     - ``71609c5cdb59a``
   * - 2
     - ``3053775268543``
   * - 3
     - ``0410f5824fa57``
   * - 4
     - ``5ac15fa0a41c2``
   * - 5
     - ``5607668e6f885``
   * - 6
     - ``00b5ca53f54f4``
   * - 7
     - ``2fc75f9508423``
   * - 8
     - ``4afd16454d6e0``
   * - 9
     - ``0cb448dd1dc70``

Examples, with the row's bits ``[47:0]``:

.. list-table::
   :header-rows: 1

   * - row[47:0]
     - mask
     - set
     - tagged key
     - bank
     - index
   * - ``000000000001``
     - F
     - 0
     - ``0000000000001``
     - 5
     - 21
   * - ``123456789abc``
     - F
     - 0
     - ``0123456789abc``
     - 2
     - 38
   * - ``123456789abc``
     - 3
     - 5
     - ``5000000789abc``
     - 6
     - 69
   * - ``fff000fff000``
     - A
     - 7
     - ``7fff000fff000``
     - 0
     - 88
   * - ``000000000000``
     - 0
     - 1
     - ``1000000000000``
     - 6
     - 6

Table and aggregation
---------------------

Each bank holds 128 indexes of two ways, 256 entries, and the unit 2,048. An
entry holds a tagged key, a 64-bit sum, a 32-bit count and a 32-bit maximum.
An update of a key that is in the table adds its measure to the sum (modulo
2\ :sup:`64`), adds one to the count (modulo 2\ :sup:`32`) and keeps the larger
maximum (unsigned). An update of a key that is not in the table takes way 0
of its index if that way is free, else way 1, and starts with sum, count and
maximum of that update. An update that finds both ways of its index taken by
other keys is not stored: it leaves at once as a partial aggregate.

Updates of one key are merged before they reach the bank when they wait at
the heads of several lane FIFOs in the same cycle: the heads that aim at one
bank with one tagged key leave together as one update, with the sum of their
measures, their number and their maximum. For example, with one active set,
eight rows of one key that queue behind a bank without credits leave as one
update of count 8 once a credit comes back, and if that update spills, its
partial shows count 8. Updates of one key can overtake each other across
lanes. The order in which a
key's updates are applied is free and has no effect on the result, because
sum, count and maximum are order-independent. Which of two new keys on one
index is placed in way 0 is likewise free.

The count wraps after 2\ :sup:`32` updates of one key, about 4.8 s of a single
key at one row per cycle. A flush at least every 4 s (3.6 x 10\ :sup:`9`
core cycles) keeps every count exact. The 64-bit sum cannot wrap before the
count does.

Result beats
------------

.. list-table::
   :header-rows: 1

   * - bits
     - partial (kind 0) and entry (kind 1)
     - trailer (kind 2)
   * - ``[1:0]``
     - kind
     - kind
   * - ``[4:2]``
     - bank
     - bank
   * - ``[7:5]``
     - set
     - 0
   * - ``[55:8]``
     - masked key
     - ``[16:8]``: entries this bank sent in the flush (0 to 256); rest 0
   * - ``[119:56]``
     - sum
     - ``[56]``: sum-overflow flag (always 0 in the base revision); rest 0
   * - ``[151:120]``
     - count
     - 0
   * - ``[183:152]``
     - maximum
     - 0
   * - ``[255:184]``
     - 0
     - 0

A partial carries one update as it reached the bank: the merged sum of up to
eight measures (at most 35 bits), the number of rows merged (1 to 8) and
their maximum. An entry carries a flushed table entry. The bank field of a
partial or an entry is the bank that the key hashes to.

In a flush, every bank sends each of its valid entries once and then one
trailer; the trailer follows all of that bank's entries. The banks' beats
interleave in any order. ``res_tlast`` is 1 on exactly one beat of a flush,
the eighth trailer, and it is the last beat of the flush. ``res_tlast`` is 0
on every other beat.

For one configuration period (from a reset or a flush to the next flush),
the totals per tagged key over all partials and entries equal the totals of
the rows taken in that period: the sums add up (modulo 2\ :sup:`64`), the
counts add up and the maximum is the largest. Every partial of a row taken
before a configuration beat leaves before the first beat of the flush that
the beat causes.

Throughput and latency
----------------------

With eight active sets and eight hash lanes the unit takes one row per cycle
while the rows' updates go to eight different banks (peak). With rows whose
keys are uniformly hashed and resident in the table (eight sets with eight
different masks, 64 keys each, 512 entries in 2,048; with equal masks a row's
eight keys fall on four banks, two each) it sustains at least half of peak.
With S active sets and L lanes, peak is min(1, L/S) rows per cycle when each
active set sends its updates to a bank of its own.

A row taken at core cycle t whose updates meet no conflict and no full FIFO
is written into the accumulators by core cycle t + 10. A partial of such a
row, with the output idle and ``res_tready`` high, is written into the output
FIFO by core cycle t + 24 and is on ``res_`` within five ``clk_noc`` cycles
after that.

Bank interface
--------------

The bank (``agg_bank``) is a hardened partition placed eight times. Its ports
are registered on both sides. Updates and spill beats use credits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk_core``
     - in
     - clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's synchronizer
   * - ``upd_valid``
     - in
     - update
   * - ``upd_key[50:0]``
     - in
     - tagged key (set in ``[50:48]``)
   * - ``upd_index[6:0]``
     - in
     - index
   * - ``upd_sum[34:0]``
     - in
     - merged sum
   * - ``upd_count[3:0]``
     - in
     - rows merged, 1 to 8
   * - ``upd_max[31:0]``
     - in
     - largest merged measure
   * - ``upd_credit``
     - out
     - one update credit back
   * - ``spl_valid``
     - out
     - spill beat
   * - ``spl_data[180:0]``
     - out
     - spill beat
   * - ``spl_credit``
     - in
     - one spill credit back
   * - ``ctl_flush``
     - in
     - one-cycle pulse, starts the flush sweep
   * - ``ctl_idle``
     - out
     - nothing in flight, no sweep or clear running, spill queue empty,
       all four spill credits home
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - two scan chains

``spl_data`` is the result beat without its bank field: ``[1:0]`` kind,
``[4:2]`` set, ``[52:5]`` key (trailer: ``[13:5]`` entry count), ``[116:53]``
sum (trailer: ``[53]`` flag), ``[148:117]`` count, ``[180:149]`` maximum.

Update credits. The top holds eight credits for each bank after reset and
sends an update only while it holds one. The bank returns a credit once B1
has placed the update in a way (the write in B2 then cannot fail), or once
its partial has left on ``spl_``. The credit loop is then eight cycles, so
eight credits carry one update a cycle into every bank.
When two credits fall due in one cycle the bank counts what it owes and
pulses ``upd_credit`` at most once a cycle until the count is zero. The bank's
spill queue holds eight beats, so every update in flight can spill.

Spill credits. The chain stage in front of each bank has a four-entry input
buffer for it, so the bank holds four spill credits after reset and sends a
beat on ``spl_`` only while it holds one. The stage pulses ``spl_credit`` when
it forwards a beat of that buffer.

Flush. ``ctl_flush`` is sent only while the bank holds no update in flight
(all eight update credits are home at the top). The bank then reads both ways
of indexes 0 to 127, sends each valid entry as a beat of kind 1 and clears it,
and ends with a trailer. It takes no update until the trailer has left.

Drain. Before a flush, and before a configuration beat takes effect, the top
waits until its lanes are empty, every bank's eight update credits are home,
every bank shows ``ctl_idle``, and the spill chains and the collector are
empty, and until all of this has held for eight consecutive cycles, which is
longer than the longest registered status path from a bank. The spill-credit
term matters: a partial's update credit comes home as soon as the partial has
left the bank, while the partial itself may still be on its way to the chain
stage. Only then is ``ctl_flush`` sent.

Valid clear. After ``rst_n`` rises the bank writes invalid keys into all
128 indexes of both ways; ``ctl_idle`` is low until it has finished.

Edges at the bank's ports
~~~~~~~~~~~~~~~~~~~~~~~~~

In the rest of this section every edge is a rising edge of ``clk_core``. An
input is sampled at an edge when it is high in the cycle just before that edge.
An output rises, or is high, at an edge when it is high in the cycle just
after that edge, so the top sees it at the next edge. Edges after ``rst_n`` falls or rises are counted
as in the recovery tables under "Resets": edge 1 is the first edge that samples
the new level. Within one reset period we name the reference edges as follows.

.. list-table::
   :header-rows: 1

   * - name
     - edge
   * - *t*
     - ``upd_valid`` is sampled high
   * - *f*
     - ``ctl_flush`` is sampled high
   * - *c*
     - ``spl_credit`` is sampled high
   * - *s*
     - ``spl_valid`` rises with a beat

Bank reset
~~~~~~~~~~

``rst_n`` passes through the port register like every other input, so the
bank's own reset follows the pin by one edge. One edge at which ``rst_n`` is
sampled low resets every control register of the bank, which makes one edge
the bank's minimum reset length. The key arrays need no longer reset because
the valid clear rewrites them afterwards.

.. list-table::
   :header-rows: 1

   * - edge
     - at the bank's ports
   * - 1 after ``rst_n`` falls
     - The outputs still follow the traffic from before the reset. Inputs
       sampled here are dropped.
   * - 2 after ``rst_n`` falls
     - ``upd_credit``, ``spl_valid`` and ``ctl_idle`` are low, from any start
       state. They stay low while ``rst_n`` is low.
   * - 1 after ``rst_n`` rises
     - The bank is reset once more and inputs sampled here are ignored. After a
       reset of one edge this is also edge 2 after the fall.
   * - 2 after ``rst_n`` rises
     - First edge at which an input is taken. The valid clear runs up to
       edge 128.
   * - 129 after ``rst_n`` rises
     - ``ctl_idle`` rises.
   * - 130 after ``rst_n`` rises
     - Earliest edge for the first update or ``ctl_flush``.

The bank ignores every input sampled from edge 1 after ``rst_n`` falls up to
and including edge 1 after it rises. The top may drive ``upd_valid``,
``spl_credit`` and ``ctl_flush`` in that window, and nothing is taken or
counted. Whatever was in flight when ``rst_n`` fell is lost. The bank then
holds four spill credits again, and the top holds eight update credits again.

From edge 2 after the rise the bank takes its inputs, but the top must not send
an update or ``ctl_flush`` until it has seen ``ctl_idle`` high. A spill credit
sampled after the reset may only answer a beat sent after the reset. The chain
stage in front of the bank is reset with it, so it never returns a credit for
an older beat.

``upd_credit``, ``spl_valid`` and ``ctl_idle`` are defined at every edge from
edge 2 after ``rst_n`` falls, also in a netlist that starts from random register
values. After the rise ``ctl_idle`` is low until edge 129, and ``upd_credit``
and ``spl_valid`` stay low until the top sends traffic.

Rules for the top
~~~~~~~~~~~~~~~~~

A flush is open from the edge *f* at which its ``ctl_flush`` is sampled up to
and including the edge *s* at which ``spl_valid`` rises with its trailer. An
input may be sampled high at edge *e* only under the condition in this table.
All counts start after the reset window.

.. list-table::
   :header-rows: 1

   * - input
     - may be sampled high at edge *e* when
   * - ``upd_valid``
     - ``ctl_idle`` has risen since the reset at an edge before *e*, no flush
       is open at *e*, and the top holds a credit. That is, the updates
       sampled up to and including *e* are at most eight more than the
       ``upd_credit`` pulses up to *e* - 1.
   * - ``ctl_flush``
     - ``ctl_idle`` has risen since the reset at an edge before *e*, no flush
       is open at *e*, no update is sampled at *e*, and all eight credits are
       home. That is, every update sampled before *e* has had its
       ``upd_credit`` pulse at *e* - 1 or earlier.
   * - ``spl_credit``
     - The ``spl_credit`` pulses sampled after the reset, up to and including
       *e*, are no more than the beats sent after the reset up to *e* - 1. So
       at most four credits are outstanding, and each answers a beat already
       sent.

The first update after a reset can therefore be sampled at edge 130 after the
rise, and the first update after a flush at *s* + 1, where *s* is the edge
of its trailer. An update
placed at *t* lets ``ctl_flush`` follow at *t* + 3. The bank does not need
``ctl_idle`` before a flush, and spill credits may still be outstanding. The
flush's beats then wait for those credits to come home.

.. list-table::
   :header-rows: 1

   * - state of the bank
     - ``upd_valid``
     - ``ctl_flush``
     - ``spl_credit``
   * - valid clear
     - must not be sent
     - must not be sent
     - must not be sent
   * - idle (``ctl_idle`` high)
     - taken
     - starts the sweep
     - must not be sent
   * - updates in flight
     - taken while the top holds a credit
     - only with all credits home
     - returns one spill credit
   * - flush sweep
     - must not be sent
     - must not be sent
     - returns one spill credit
   * - trailer waiting for queue room
     - must not be sent
     - must not be sent
     - returns one spill credit

Updates
~~~~~~~

The bank takes an update at every edge at which ``upd_valid`` is sampled high,
and applies the updates in that order by the rules under "Table and
aggregation". Every update sees the result of every update sampled before it,
also the one sampled at the previous edge, because the pipeline forwards its
writes. At the bank's ports an update adds ``upd_count`` to the count of
the entry it hits, and a new key takes way 0 whenever it is free, so of two
new keys on one empty index the one sampled first takes way 0. An update
that is placed in a way returns its credit at *t* + 2. An
update that finds both ways of its index taken by other keys enters the spill
queue at *t* + 3 as a partial, and its credit falls due at the edge *s* at
which that partial is sent. A partial carries kind 0, ``upd_key[50:48]`` as
set, ``upd_key[47:0]`` as key, ``upd_sum`` extended with zeros to 64 bits,
``upd_count`` and ``upd_max``.

The bank counts the credits it owes. At every edge it adds the credits that
fall due there (one for each placed update sampled two edges before, and one if
``spl_valid`` rises with a partial), raises ``upd_credit`` when the total is
not zero, and keeps the total less one. For example, a partial of an update
sampled at *t* and an update placed at *t* + 2 both fall due at *t* + 4, and
``upd_credit`` is high after *t* + 4 and after *t* + 5.

Spill queue
~~~~~~~~~~~

Beats leave the queue in the order in which they entered it. ``spl_valid``
rises at edge *e* with the oldest beat when the queue held a beat after edge
*e* - 1 and the bank held a spill credit after edge *e* - 1. The bank holds
four spill credits after the reset, spends one at each edge at which
``spl_valid`` rises, and gains one at the edge after each edge at which
``spl_credit`` is sampled. With a credit in hand a beat that enters the queue
at edge *x* is sent at *x* + 1, and beats can be sent at consecutive edges.

Flush sweep
~~~~~~~~~~~

The sweep reads the 256 positions *p* = 2\ *i* + *w* (way *w* of index *i*) in
the order *p* = 0 to 255, so way 0 of an index comes before way 1. It sends
every valid entry as a beat of kind 1 with its set, key, sum, count and
maximum, and clears the entry. A second flush without updates in between
therefore sends only a trailer with an entry count of 0. After position 255
the bank sends the trailer. It has kind 2, set 0, the number of entries sent in
this flush (0 to 256) in ``spl_data[13:5]``, the flag in ``spl_data[53]``
(always 0 in the base revision) and 0 in every other bit.

The sweep takes one position per cycle while the spill queue has room. The
step for position 0 issues after edge *f* + 1, and each further step issues one
edge after the previous one. A step issues after edge *x* only while the beats
in the queue after *x*, plus one for a step or trailer that issued after
*x* - 1, plus one for a valid entry or trailer that issued after *x* - 2, are
fewer than eight. The trailer issues after the first edge following the step
for position 255 at which the same holds. A valid entry or the trailer that
issues after *x* enters the spill queue at *x* + 3. While spill credits come
back in time the sweep therefore sends position *p* at *f* + 5 + *p* and the
trailer at *f* + 261. A top that returns the credit of every beat at *s* + 2
or earlier is fast enough for that.

Idle flag
~~~~~~~~~

``ctl_idle`` is high after edge *e* exactly when all of these hold:

* *e* is edge 129 or later after ``rst_n`` rose.
* No update was sampled at *e* - 3, *e* - 2 or *e* - 1.
* No flush was open at *e* - 1.
* Every beat sent up to *e* - 1 had its spill credit sampled at *e* - 2 or
  earlier, and ``spl_valid`` is low after *e*.
* ``upd_credit`` is low after *e*.

Edge counts
~~~~~~~~~~~

The counts below hold when nothing else is in flight, and a fall assumes
that ``ctl_idle`` was high. A partial assumes an
empty spill queue and a spill credit in hand, and the flush assumes that spill
credits come back in time.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - ``ctl_idle`` falls after an update
     - *t* + 1
   * - ``upd_credit`` is high for an update placed in a way
     - *t* + 2
   * - ``spl_valid`` is high with the partial of an update that finds both
       ways taken
     - *t* + 4
   * - ``upd_credit`` is high for that partial
     - *s* of the partial, here *t* + 4
   * - ``ctl_idle`` rises after the last update, placed in a way
     - *t* + 4
   * - ``ctl_idle`` rises after the spill credit of the last beat (a
       partial, or the trailer at the end of a flush)
     - *c* + 2
   * - ``ctl_idle`` falls after ``ctl_flush``
     - *f* + 1
   * - ``spl_valid`` is high with the entry at position *p*
     - *f* + 5 + *p*
   * - ``spl_valid`` is high with the trailer
     - *f* + 261
   * - ``ctl_idle`` rises after the reset
     - 129 after ``rst_n`` rises

Output validity
~~~~~~~~~~~~~~~

``upd_credit``, ``spl_valid`` and ``ctl_idle`` are meaningful at every edge
from the one given under "Bank reset". Each cycle in which ``upd_credit`` is high
returns one credit, and each cycle in which ``spl_valid`` is high carries one
beat. ``spl_data`` is meaningful only in cycles in which ``spl_valid`` is high.
In other cycles it may hold an old beat, or be unknown before the first beat
after power-up.

Resets
------

Each clock has its own reset. Both assert asynchronously and are released
through a two-flop synchronizer in their own domain. ``scan_mode`` bypasses
the synchronizers. Every other register that holds control state has a
synchronous reset. Data registers (lane FIFO entries, spine buses, queue and
FIFO words, output data) have none, since nothing reads them before a valid
flag that is reset says that they hold a beat.

A core reset alone clears the intake, the lanes, the allocator, the crossbar,
the banks (followed by the valid clear), the spill chains, the collector and
the write side of the output FIFO. ``row_tready`` is low from the moment
``rst_core_n`` falls (not one clock later) until the valid clear of every
bank has ended. Configuration returns to its reset values and the table is
empty.

A NoC reset alone clears the output register and the read side of the FIFO.
``res_tvalid`` is low from the moment ``rst_noc_n`` falls until after the
reset ends.

Either reset also empties the output FIFO. The side that is reset tells the
other through a two-flop synchronizer. The other side then blocks its port
(the write side reports full, the read side empty) and answers through a
second synchronizer, and only then are both pointers cleared. The port stays
blocked until the reset has ended and the pointers agree again. While the
write side is blocked, partials and flush beats wait in the spill chains and
back up to ``row_tready``.

The recovery times below count rising edges of one clock, starting after the
reset input rises (or falls, where stated), and an event takes effect at the
edge given. They hold exactly in simulation. In silicon a synchronizer whose
input changes right at its sampling edge can take one edge more.

Recovery after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - clk_core edges after ``rst_core_n`` rises
   * - the core synchronizer releases the top
     - 2
   * - ``rst_n`` of every bank rises, through the spine's reset pipeline
     - 4
   * - ``ctl_idle`` of every bank rises (129 edges after its ``rst_n``)
     - 133
   * - ``row_tready`` rises
     - 136

The bank spends one edge in its port register and 128 on the valid clear, and
the last clear write counts as done in its own cycle. The idle flags take two
more edges back along the spine, and the control needs one to leave its
start state and set ``row_tready``. A beat offered in the first cycle after
the reset is therefore taken at edge 137, the first edge at which
``row_tready`` is high.

The output FIFO's handshake closes about ten ``clk_core`` cycles after
``rst_core_n`` rises, long before ``row_tready`` does, so the first rows after
a core reset see the latency given under "Throughput and latency".

While the core side is in reset, the read side goes on taking FIFO words into
the output register until the core side's request reaches it, at the second
``clk_noc`` edge after the first ``clk_core`` edge after ``rst_core_n`` falls.
After that edge, and until the core reset ends, ``res_`` offers only the beat
then in the output register, held until it is taken. The words still in the
FIFO are lost.

Recovery after a NoC reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The result stream comes back through the FIFO's handshake, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - edges
   * - the NoC synchronizer releases the read side
     - clk_noc
     - 2 after ``rst_noc_n`` rises
   * - the write side's answer arrives
     - clk_noc
     - 2 more
   * - the read side clears its pointer
     - clk_noc
     - 1 more, none if the pointer is zero
   * - the read side withdraws its request
     - clk_noc
     - 1 more
   * - the write side sees this and opens
     - clk_core
     - 3 after the withdrawal
   * - the first waiting beat is written into the FIFO
     - clk_core
     - 1 more
   * - that beat is on ``res_`` (``res_tvalid`` high)
     - clk_noc
     - 3 after the write

So with a beat waiting, ``res_tvalid`` rises at the third ``clk_noc`` edge
after the fourth ``clk_core`` edge after the sixth ``clk_noc`` edge after
``rst_noc_n`` rises, or after the fifth ``clk_noc`` edge when the read pointer
is zero. It never rises earlier. With the nominal clocks this is 11.4 to
16.5 ns after ``rst_noc_n`` rises, depending on the phase of the clocks. In
silicon each of the four synchronizers on this path can add one edge, which
makes it at latest the fourth ``clk_noc`` edge after the fifth ``clk_core``
edge after the eighth ``clk_noc`` edge (the seventh with a zero pointer).

The read pointer is zero when the number of words that the read side has taken
from the FIFO since the FIFO was last emptied is a multiple of 16. Every beat
that has appeared on ``res_`` counts, including one on offer when the reset
begins. If the FIFO holds a word as ``rst_noc_n`` falls, the read side takes it
at the first ``clk_noc`` edge of the reset when the output register is empty
or ``res_tready`` is high at that edge, and then it counts too and is lost.

While the NoC side is in reset, the write side reports full from the second
``clk_core`` edge after the first ``clk_noc`` edge after ``rst_noc_n`` falls
until the handshake above has closed. Rows are still taken. Rows whose
updates spill nothing go at the usual rate (peak, for a peak stream), while
partials and flush beats wait in the spill chains and, once these are full,
hold back ``row_tready``.

What is lost
~~~~~~~~~~~~

A core reset loses every row taken and not yet in the FIFO, the table, and
the FIFO's words. A NoC reset loses the beat in the output register and the
FIFO's words (at most nine beats: the output register's and the FIFO's
eight words). Every beat that the collector has not yet
written into the FIFO is kept and sent after the reset. A beat lost this way
may be a trailer, so a flush cut by a NoC reset may end without a
``res_tlast``. Lost beats are not sent again, so the totals of that period are
incomplete. The ``res_tlast`` of a new flush follows every remaining beat of
the cut one.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay asserted for at least 16 cycles of ``clk_core`` and 16
cycles of ``clk_noc``, with both clocks running. This covers the two
synchronizers, the spine's reset pipeline and the FIFO's handshake in both
directions. Both resets may be asserted together, in any order and overlap.
The first beat may be offered in the first cycle after a reset ends, and it
is taken once ``row_tready`` rises. A beat may also be on offer during the
reset; it is taken in the same way.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` high
the reset ports drive the registers' resets directly. With ``scan_en`` high
every scan register shifts on its clock and the clock gates are open. The
reset synchronizers' own flops are the only flops outside the chains.

ECO revision: alternating allocator priority
--------------------------------------------

When updates of different keys aim at one bank in the same cycle, one of them
goes and the others wait at the heads of their lane FIFOs. In the base
revision the lowest lane always goes first. The ECO revision adds one toggle
flop that chooses the order each ``clk_core`` cycle: ascending (lowest lane
first) while it is 0 and descending while it is 1. Nothing else changes at the
ports. The totals, the latency, the reset times and the result beats stay as
above. Only the order in which contending updates reach a bank differs, which
shows in the order of their partials and in which of two new keys takes way 0
of an index (free in both revisions).

The core reset clears the toggle flop to 0 and holds it there. The first
``clk_core`` cycle after the core synchronizer releases (two edges after
``rst_core_n`` rises) uses the ascending order, and the order then flips at
every edge, whether or not updates are waiting. A NoC reset does not touch
it.

Each row's updates are spread over the lanes that follow the previous row's
last lane, so with eight active sets and eight lanes each set keeps one
lane: set *s* travels in lane (*s* + *k*) mod 8, where *k* is the lane that
follows the last one used by the rows before the eight-set configuration. A
configuration beat does not move the lane pointer, so *k* depends on what
came before, and *k* is 0 after a core reset. The bounds below are for the sets in lanes 0 and 7, which are
sets 0 and 7 when *k* is 0, with the conditions given in each row.

.. list-table::
   :header-rows: 1

   * - condition
     - bound
     - base
     - ECO
   * - the sets in lanes 0 and 7 send every update to one bank, which has
       a credit in every cycle (it lacks one only after some of its updates
       spill, because a spilled update holds its credit until its partial
       has left)
     - an update of either set is overtaken by at most one update of the
       other set from a later row
     - no (set 7 by up to five)
     - yes
   * - every set sends every update to one bank
     - an update reaches the bank before any update of the row taken six rows
       after its own
     - yes
     - yes

The first bound comes from the toggle. The lowest and the highest of the
contending lanes each go first in every second cycle, so each waits at most
one cycle. The second comes from the lane FIFOs. A row enters the lanes only
while each of them has room, and a lane holds six updates. A lane sends its
second update ahead of its oldest only when the two aim at different banks,
so here lane *s* still holds the update of row *r* when row *r* + 5 enters,
and row *r* + 6 cannot enter.

The ECO bounds only the lanes at the ends. A lane between two others that
keep updates for its bank waiting (sets 1 to 6) goes only once all lanes on
one side of it are empty. If meanwhile its later updates go to other banks
past it, nothing bounds its wait, just as for every lane above lane 0 in the
base revision. When every update into a bank spills, the bank takes an update
only every second cycle, as fast as its partials can leave, and those cycles
keep one parity of the toggle flop. One order then holds for
the whole burst, ascending or descending depending on when the burst began
after the core reset, and the ECO adds nothing to the six-row bound. For
example, with one hot key in all eight sets and every update spilling, set 7
gets 2 of the first 48 updates in the base revision and 6 or 8 in the ECO
revision, and after that seven of the sets fall five rows behind in either
revision.

ECO 3 revision: saturating count
--------------------------------

The ECO 3 revision is the ECO revision with one more change in every bank: a
count stays at 2\ :sup:`32` - 1 instead of wrapping, and the bank's overflow
flag, which the ECO revision sets for a saturated sum, is set by a saturated
count as well. The base and ECO revisions keep their wrapping count. Nothing
else changes at the ports. The sum saturates at 2\ :sup:`64` - 1 as in the ECO
revision, and the maximum, the partials, the latency and the reset times stay
as above.

An update that is written into the table adds its count (the number of rows
merged into it, 1 to 8) to the entry's count. When the exact total would be
2\ :sup:`32` or more, the entry's count becomes 2\ :sup:`32` - 1 and the flag is
set. A total of exactly 2\ :sup:`32` - 1 is stored as it is and does not set
the flag, which is the sum's rule at 2\ :sup:`64` - 1 too. Since every update
carries a count of at least 1, an update of an entry whose count is already
2\ :sup:`32` - 1 leaves it there and sets the flag again. Its sum and maximum
are applied as usual, and the sum reaches its own bound independently of the
count. A new key starts with the update's count, and partials carry at most
8, so neither can saturate.

.. list-table::
   :header-rows: 1

   * - entry count before
     - update count
     - entry count after
     - flag set
   * - 2\ :sup:`32` - 9
     - 8
     - 2\ :sup:`32` - 1
     - no
   * - 2\ :sup:`32` - 2
     - 1
     - 2\ :sup:`32` - 1
     - no
   * - 2\ :sup:`32` - 3
     - 8
     - 2\ :sup:`32` - 1
     - yes
   * - 2\ :sup:`32` - 1
     - 1
     - 2\ :sup:`32` - 1
     - yes

The outcome does not depend on how close together the updates of an entry
arrive. When two updates of one entry reach the bank in consecutive cycles,
the second one adds to the count that the first one left, saturated if the
first one saturated, as if it had been read back from the table. For example,
an entry at 2\ :sup:`32` - 6 that takes an update of count 3 and, in the next
cycle, a merged update of count 8 ends at 2\ :sup:`32` - 1, and the second
update sets the flag. If the first update of such a pair already saturates
(2\ :sup:`32` - 2 and 4), the second one (count 1) keeps 2\ :sup:`32` - 1 and
sets the flag again.

The flag is one register in each bank, shared by the sum and the count. A
trailer's flag (``res_tdata[56]``) is 1 exactly when at least one update
written into that bank's table saturated a sum or a count since the bank's
previous trailer, or since the core reset if the bank has sent no trailer
since. The flag is cleared as the trailer enters the bank's spill queue, and
the core reset clears it too. A NoC reset leaves it alone, but a trailer lost
in the output FIFO takes its flag with it.

No saturation can fall into a flush. The top sends ``ctl_flush`` only after
every update has been written, and the bank takes no update until its trailer
has left on ``spl_``. In the bank's logic, a saturating write in the cycle in
which the trailer enters the spill queue would be kept for the next trailer,
not lost and not given to this one. At the ports this means that every
saturation caused by a row taken before a configuration beat that flushes
shows in the trailer of the key's bank in that flush, and one caused by a row
taken after the beat shows in a later flush.

A count saturates with the 2\ :sup:`32`\ th row of its key, about 4.8 s of a
single key at one row per cycle. A sum can pass 2\ :sup:`64` - 1 only after
more than 2\ :sup:`32` + 1 rows of its key, so in this revision the flag
rises with the count before any sum can saturate, and no count wraps
unreported. A flush at least every 4 s still keeps every count exact. An
entry that shows 2\ :sup:`32` - 1 in a flush whose trailer carries the flag
may have been cut, and the total of such a key over the period is at least
that figure.
