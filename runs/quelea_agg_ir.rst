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
