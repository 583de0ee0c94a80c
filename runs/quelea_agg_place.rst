Top placement: spine height and the paths into the banks
========================================================

The top was placed on the routed bank's views with two rows of four banks
(the south row mirrored), 10.4 um channels and the spine between the rows
(``make place-top``). Three runs decided the settings.

Spine height. The first plan gave the spine 50 um. Global routing of the
placed top had no overflow at any height tried, but tiles over capacity were
2.3% at 50 um, 2.3% at 55 um, 0.4 to 1.0% at 60 um (two seeds) and none at
65 um, so the spine is 65.07 um and the outline 368.06 x 194.13 um. The top
is about twice its planned size (53,066 cells in that run), which is why the
spine needs more than the plan's wiring estimate.

Routability. Timing-driven placement alone left 1.4% of tiles over capacity;
placement that also spreads for routing brought it to 0.2%. Keeping logic out
of the channels made it worse (1.2%) and was dropped.

Paths into the banks. Without a bound, the landing registers drifted west
toward the allocator and bank 3's update bus arrived 662 ps into the cycle,
over the bank's 500 ps input budget. A 500 ps bound on the paths into the
banks in the flow keeps the landing registers beside their banks: the worst
arrival is then 236 ps. Fencing the registers instead cost timing and routing
room. A second timing repair after legal placement recovers up to 110 ps that
legalization lost (cells moved up to 30 um).

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - setup WNS at SS
     - TNS
     - tiles over capacity
     - overflow
   * - first placement
     - 50 um
     - not recorded
     - not recorded
     - 2.3%
     - 0
   * - final placement
     - 65.07 um
     - +44.8 ps
     - 0
     - 0.0%
     - 0

Worst paths at placement: the allocator's lane measure through the merge sum
to bank 3's launch register (+44.8 ps), ``row_tvalid`` through about nine
levels of logic to the intake (+48.2 ps), and a lane FIFO to the allocator's
credit count (+58 ps). Clocks were ideal and hold was not checked at this
stage.
