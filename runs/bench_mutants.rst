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

The other survivors stay, for these reasons:

- 17: with the mutant, the read pointer is cleared during the NoC reset
  instead of after the write side's answer. The write side is already
  blocked by then, so every beat is the same and some arrive one
  ``clk_noc`` cycle earlier. The specification bounds no recovery time
  after a NoC reset, so nothing at the ports differs.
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
