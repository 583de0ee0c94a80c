Bench: coverage and surviving mutants
=====================================

The first mutant run on the top (``signoff run signoff/quelea_agg.toml --only
coverage,mutants``) passed its bars with 26 of 30 mutants caught overall and
18 of 20 in control logic. Coverage was 99.7% of lines and 98.7% of branches.
Six mutants survived, and each got a look for a better test.

::

   survivor 17 (all): rtl/quelea_async_fifo.sv:147: u_output_fifo.u_write_handshake_sync.data_out[0] inverted ... read_clear
   survivor 19 (all): rtl/macros/fakeregfile_128x64.sv:18: g_bank[6].u_bank.u_way1_sum.u_macro.rdata_out[58] stuck at 0
   survivor 24 (all): bit 2 of 'slot_again_mask[slot]' inverted ... u_intake.slot_first_mask
   survivor 29 (all): bit 2 of 'slot_again[slot]' stuck at 0 ... u_intake.slot_first
   survivor 101 (control): rtl/quelea_allocator.sv:105: 'merge[lane] && has_oldest[lane]' stuck at 0
   survivor 107 (control): rtl/quelea_control.sv:122: 'timer != '1' stuck at 1

Merging switched off (101) left every total right, because unmerged heads
reach the bank one after another. The specification now says when heads
merge, and the new run ``test=merge`` fills both ways of one index, holds
``res_tready`` low until the bank's credits are gone and eight lanes queue
rows of a third key, then requires a partial of count 8. It catches 101.
The run ``test=drain`` was added at the same time for the message model's
counterexample (partials still in flight when a flush beat arrives); alone
it catches 39 of the 50 drawn mutants.

Survivor 17 clears the read pointer during the NoC reset instead of after the
write side's answer. The write side is already blocked by then, so every beat
is the same, but when the pointer was not zero the read side withdraws its
request one ``clk_noc`` edge early and the first beat after the reset comes
one or two edges early. The specification now gives the recovery after each
reset edge by edge (Quelea-AGG interface, "Resets"), and the bench holds every
NoC reset to the earliest edge. ``test=reset_noc`` adds eight NoC resets of an
empty FIFO with a partial waiting, after a varying number of beats, which are
also held to the latest edge. With the mutant applied by hand to a scratch
copy of the RTL, ``test=reset_noc`` fails for all eight seeds tried (6 to 9
and 21 to 24), for example::

   BENCH FAIL res_tvalid rose 14658 ps after rst_noc_n, before the earliest 15990 ps (1571 beats read)

``reset_core``, ``reset_min`` and ``reset_sweep`` still pass with it, since
their NoC resets may meet a word in the FIFO, and then the bench only knows
the earlier of the two possible edges. The mutant run of the sign-off command
has not been repeated.

Each new check was seen to fail once on a bad input, built by hand in a
scratch copy:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - run and message
   * - ``row_tready`` at edge 136 after a core reset
     - survivor 107 (drain timer wraps)
     - all four reset runs: rose after 137 edges
   * - nothing new on ``res_`` once the core reset has blocked the read side
     - synchronizers four flops deep
     - ``reset_core``: 2 beats left, 1 was on offer
   * - first beat after a NoC reset by the latest edge
     - synchronizers four flops deep
     - ``reset_noc``: no beat within 21,322 ps
   * - first beat after a NoC reset not before the earliest edge
     - survivor 17
     - ``reset_noc``, as above
   * - peak row rate during a NoC reset
     - a spilling pool in place of the resident one
     - ``reset_noc``: row rate 0.0%
   * - no set more than five rows behind (``skewed``)
     - lane FIFOs eight deep
     - set 1 fell 7 rows behind
   * - sets 0 and 7 alternate (``skewed``, ECO only)
     - base RTL run with ``+revision=eco``
     - set 7 overtaken 5 times, at most 1 allowed

The other survivors stay, for these reasons:

- 19: bit 58 of a sum needs at least 2^26 = 67,108,864 rows of one key, all
  in bank 6 way 1, about 74.6 ms of simulated time, or about an hour of
  simulation against 40 s for the whole bench.
- 24 and 29: the row slots' second-update flags are used only with more
  active sets than lanes. The bench runs the eight-lane build, where they
  are always 0. The six-lane build (DR-18) is run outside sign-off, since a
  bench may not override parameters.
- 107: the drain timer's saturating branch is used only in the start-up
  state after a reset, where it moves the rise of ``row_tready`` from 136 to
  138 core cycles, inside the specification's 140.

After the new runs (``build/signoff/h_surv_mut``): 26 of 30 mutants caught
(86.7%) and 19 of 20 in control logic (95%). Coverage is unchanged. The
bench's twelve runs took 21.8 s together.
