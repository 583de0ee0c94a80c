Top static IR drop: supply points on the M7 straps
==================================================

The top's supply pins are its M7 straps (0.544 um wide, a VDD and a VSS strap
every 10.8 um). Sign-off feeds a net at ``power.sources`` when they are given,
and we give it bump-like points: every fifth strap of each net (54 um apart)
takes a point every 50 um along its length, 28 points a net. The static drop
then reads 39.6% against the top's 0.8%. The banks draw 540 of the 561 mW,
67.5 mW each, by their own runs.

::

   FAIL  ir           fail drop/VDD: 39.57 % (at most 0.8), 277 mV at g_bank[6].u_bank (228.744, 39.306)
                      fail drop/VSS: 39.537 % (at most 0.8), 277 mV at g_bank[4].u_bank (49.896, 39.69)

Two runs of the ir check alone, on the routed layouts of the two passes and
with other supply points, show where the drop sits.

.. list-table::
   :header-rows: 1

   * - supply points
     - points a net
     - worst drop
   * - every fifth strap, every 50 um (committed)
     - 28
     - 39.6%, at bank 6
   * - every strap, every 50 um
     - 136
     - 17.6%
   * - the whole length of every strap (sign-off's default)
     - 102 straps
     - 8.5%, at bank 1

The first two are set by the straps themselves. At 0.401 ohm a square, a
0.544 um M7 strap has 0.74 ohm per um, and the 20 to 28 mA that a point
feeds drop some 0.2 V within 25 um of it. The M6 straps of the core grid are
too narrow to spread it sideways. With the straps fed along their whole
length, the rest is the way into the banks. The check draws each bank's
current from the middle of its M6 straps, which is 5 um from the nearest top
VDD strap, and 12 to 15 mA on a 0.288 um M6 strap (1.32 ohm per um) over
that distance gives most of the 59 mV.

Nothing within the top's own layers brings bump-like points near 0.8%. That
needs a mesh above M7, which the top does not route, or supply points as
dense as the mesh's vias. The third row shows what is left even then, and a
top strap over the middle of each bank would take the largest part of it.
The committed points stay, and the figure stays open.

Closure pass: a grid planned from the current
---------------------------------------------

The grid was redesigned from the banks' current (the plan, "Power grid").
Each bank now has ten M6 straps of each net at 0.544 um. The top repeats a
group of six M7 straps every 9.984 um, with a group over the middle of every
bank, and the chip's M8 straps cross the top every 5.4 um for each net (the
integration notes, "Supply"). Sign-off feeds the top at those 3,924 crossings
a net (``signoff/quelea_agg.supply.toml``, written by ``make
supply-points``). Before the layout, a model of the eight banks on the top's
M7 grid in OpenROAD's power-grid analyzer was used to choose among strap
counts, group sizes and M8 pitches; it is not committed.

The first layout of this grid (netlist with the tie-cell select, routed
06:45) was checked with ``signoff run signoff/quelea_agg.toml --only
power,ir,slack,electrical,clocks``:

::

   PASS  power        4 of 4 items passed
         note: each agg_bank counts with the 67.63 mW of its own run
   PASS  ir           drop/VDD: 0.54171 % (at most 0.8), 3.79 mV at g_bank[0].u_bank (49.896, 160.264)
                      drop/VSS: 0.40871 % (at most 0.8), 2.86 mV at g_bank[4].u_bank (49.896, 34.506)
   figures: power_mw=561.13

The worst point on each net is a bank's supply terminal, where sign-off draws
its current. The pending row came off with this run. The top's own cells
drop far less (``doc/images/quelea_agg_ir.png`` once the whole run has been
made).

.. list-table::
   :header-rows: 1

   * - grid
     - supply points a net
     - worst drop, VDD / VSS
   * - M7 straps every 10.8 um, bump-like points (earlier passes)
     - 28
     - 39.6% / 39.5%
   * - the same, points along every strap's length
     - 102 straps
     - 8.5%
   * - closure grid, M8 crossings every 5.4 um
     - 3,924
     - 0.54% / 0.41%

Current density is not judged by sign-off, and the kit gives no limit. The
largest segment current that the run reports on VDD is 14.4 mA, in the top's
M7 straps over a bank.
