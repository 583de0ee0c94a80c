ECO 3 trial: saturating count with new cells
============================================

ECO 3 holds a count at 2^32 - 1 and adds the count to the overflow flag
(interface, "ECO 3 revision: saturating count"). It will be made in metal
alone on the spare cells of the release 1.2 bank, whose sizes are fixed once
placed. Before the spares were chosen, we made it with new cells on a copy of
the release 1.1 ECO bank, counted its gates, found where they must sit and
timed the count loop. The loop closes in one cycle. In the form that unsized
spares would take, with the mix recommended below, it keeps 36.9 ps on the
count's write data and 111.6 ps back into the history register, and the
bank's worst path stays the sum's.

The run of 2026-12-25 took the ECO bank of the recorded release 1.1 build
(``final.odb`` and ``final.spef``, ``final.def`` a917af93 of 2026-12-24
21:07):

::

   make eco3-trial eco3-trial-equiv CPUS=12-14 THREADS=3 \
     ECO3_TRIAL_FROM=<release 1.1 build>/eco/agg_bank

``eco/eco3_trial.tcl`` builds the logic by hand in two variants. In ``new``
each cell starts where it serves, and repair may size it and buffer its
nets. In ``cluster`` the cells keep fixed sizes and start in one block, as
unsized spares would, with no repair. Both route the 151 nets whose pins
changed and time on extracted wires with the layout constraints at SS
(setup) and FF (hold). The equivalence checker proves both netlists equal
to the ECO 3 RTL (exit 0). The other cluster rows below come from the same
script with ``VARIANT=cluster`` and ``BIT_VT``, ``BIT_SIZE`` or
``CLUSTER_FROM`` set.

The logic
---------

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - how
   * - zeros of count bits 4 to 31
     - 16 OR4x1, 2 OR3x1
     - in both operand registers, on the flops' QN pins, so no inverter is
       needed
   * - forward select
     - 2 AO22x1
     - forward from the inverter (``eco_saturate_net_7``) and the buffer
       (``net871``) on its QN that have the most slack
   * - carry
     - 1 NOR3x1
     - the two selected halves and bit 4 of the total
   * - fan-out
     - 4 BUFx6f
     - eight count bits each
   * - gate on each bit
     - 31 OR2x2, 1 AND2x2 with 1 INVx2
     - placed at the adder output, which moves to a net of its own
   * - flag term
     - 1 AO21x1
     - at the flag's D pin
   * - total
     - 59
     -

Bit 1 leaves the adder as a complement (``_06576_/CON``, an FAx1) and
reaches all 11 of its loads through inverters that repair added. The first
script took each bit's output from the history register back through
buffers only, so bit 1's OR went behind one inverter, and the count field of
the spill entries kept the wrapped bit. The equivalence checker found it
(``spl_data[118]``, NOT-EQUIVALENT). The script now follows buffers and
inverters from every load of a bit back to the one adder output, and an
output that carries the complement takes the AND of its total and the
inverted carry.

The first script also put the count's carry into the flag's next-state gate
(``eco_saturate_157``, an AO32) with an OR on the pin of the sum's carry.
That pin hangs on ``eco_saturate_net_2``, which is on the bank's worst path.
In the cluster the OR sat about 16 um away, and the bank's worst slack fell from
13.6 to 7.3 ps. The count's term now joins at the flag's D pin: an AO21
takes the count's carry with the table-write term that pairs with the sum's
carry in the AO32, and the AO32's output. The flag path keeps 380 ps, so
this gate can sit anywhere nearby.

Places
------

The 32 adder outputs of the count sit at x 58.7 to 67.7 um and y 15.7 to
28.9 um (mean 65.5, 21.2), among the history and operand count registers
(x 56.6 to 67.3, y 15.9 to 29.2). Each output feeds 11 loads: the history
register, the write data of both count arrays and the eight spill entries
(x 63.9 to 76.5, y 1.1 to 47.0). Way 1's count array has its pins at x 69.5
um, beside the adder. Way 0's is at the west end of the bank, with its pins
at about x 9 um, so every count output runs about 55 um west. The late bits
(16 to 31), which set the loop, are at the north end (mean 67.0, 25.0). The
flag's flop is at (42.1, 17.3) and its next-state gate at (48.2, 18.1).
``build/eco3/trial/*/places.txt`` lists every driver and load.

Timing
------

All figures are setup slack at SS and hold slack at FF, in ps, from the
trial's timing on extracted wires. On the same start database the ECO
bank's sign-off read 31.2 ps of setup and 11.9 ps of hold, and flat timing
of release 1.1 read 17.4 ps inside a bank. The count loop is the history
register's D, and the count's write data are bits 0 to 31 of both count
arrays.

.. list-table::
   :header-rows: 1

   * - run
     - bank setup
     - bank hold
     - count loop
     - count write data
   * - release 1.1 ECO bank (start)
     - 13.6
     - 13.7
     - 146.0
     - 72.3
   * - new, repaired
     - 10.0
     - 13.6
     - 125.1
     - 40.4
   * - cluster, RVT x2, at all count registers (64.1, 21.2)
     - 13.4
     - 13.7
     - 90.4
     - 13.8
   * - cluster, LVT x2, at all count registers
     - 13.4
     - 13.6
     - 103.1
     - 28.7
   * - cluster, RVT x2, at bits 16 to 31 (65.3, 24.3)
     - 13.3
     - 13.7
     - 102.9
     - 24.4
   * - cluster, RVT x4, at bits 16 to 31
     - 14.0
     - 13.7
     - 97.6
     - 17.6
   * - cluster, LVT x4, at bits 16 to 31
     - 13.3
     - 13.7
     - 110.0
     - 33.4
   * - cluster, LVT x2, at bits 16 to 31 (the target's default)
     - 14.4
     - 13.7
     - 111.6
     - 36.9

The bank's worst path is the sum's, from ``u_accumulate.forward`` into way
0's sum array, in every run. The worst count path runs through the adder,
not the carry. In the default cluster it ends at bit 30 of way 0's count
array:

::

   1000.3 v _06725_/Y (OA21x2_ASAP7_75t_R)            adder, bit 30
   1034.2 v eco3_saturate_30/Y (OR2x2_ASAP7_75t_L)
   1102.1 v rebuffer731/Y (BUFx3_ASAP7_75t_R)          tree of the base
   1118.5 v u_way0_count_max.u_macro/wdata_in[30]
     36.9   slack (MET)

The saturation's own path, from a count register through the zeros, the
select, the carry and the fan-out, keeps 219.5 ps. Through the carry, the
latest input is bit 4 of the total, at 68.9 ps:

::

    308.4 v u_accumulate.history_count[14]$_DFF_P_/QN
    385.4 v eco3_history_count_zero_2/Y (OR4x1_ASAP7_75t_R)
    448.6 v eco3_history_count_zero_low/Y (OR4x1_ASAP7_75t_R)
    502.8 v eco3_select_low/Y (AO22x1_ASAP7_75t_R)
    617.5 ^ eco3_carry/Y (NOR3x1_ASAP7_75t_R)      14.5 fF, slew 225.6
    691.1 ^ eco3_carry_0/Y (BUFx6f_ASAP7_75t_R)
    726.9 ^ eco3_saturate_2/Y (OR2x2_ASAP7_75t_L)
    935.9 ^ u_way0_count_max.u_macro/wdata_in[2]
    219.5   slack (MET)

    650.6 v _06589_/Y (OA21x2_ASAP7_75t_R)          adder, bit 4
    768.1 ^ eco3_carry/Y (NOR3x1_ASAP7_75t_R)
   1086.6 ^ u_way0_count_max.u_macro/wdata_in[2]
     68.9   slack (MET)

The count's write data set the margin, and two things move them. An LVT
gate gains 12 to 16 ps over an RVT one at the same place. A cluster at the
late bits gains 8 to 11 ps over one at the mean of all count registers,
because the gates of bits 21 to 31 sit closer to their adder outputs. An x4
gate loses 3 to 7 ps against an x2, since its input loads the adder's last
gate more than its drive gains on the tree behind it.

In the ``new`` run the bank's worst path lost 3.6 ps although ECO 3 does
not touch it. Its wires are unchanged (``net591`` keeps its 97.5 um), and
the loss comes in small steps from the coupling of the new wires: the
launch clock 0.7 ps later at ``u_accumulate.forward``, 1.1 ps along the
select and the adder, 0.4 ps at ``rebuffer590`` and 1.5 ps at
``rebuffer591`` (25.6 to 26.0 fF). The count's outputs, routed again whole,
run west beside the sum's write-data wires. In the cluster runs the same
path moved by -0.3 to +0.8 ps. The router left the six markers between the
abutted register files that the start database has, and hold did not move.

Spare cells for ECO 3
---------------------

The count cluster should hold the cells below on top of its unit, and sit at
the mean place of the count registers from bit 16 up (about 65.3, 24.3 um),
not at the mean of all count registers (64.1, 21.2). The bit gates must be
LVT. Every other cell has over 60 ps and can be RVT.

.. list-table::
   :header-rows: 1

   * - use
     - trial
     - spares
   * - gate on each bit
     - 31 OR2x2, 1 AND2x2 (LVT)
     - 34 OR2x2 LVT, 4 AND2x2 LVT
   * - inverted carry for bits that leave the adder inverted
     - 1 INVx2
     - 2 INVx2
   * - zeros of bits 4 to 31
     - 16 OR4x1, 2 OR3x1
     - 18 OR4x1, 3 OR3x1
   * - forward select
     - 2 AO22x1
     - 3 AO22x1
   * - carry
     - 1 NOR3x1
     - 1 NOR3x2, 1 NOR3x1
   * - carry fan-out
     - 4 BUFx6f
     - 5 BUFx6f
   * - flag term
     - 1 AO21x1
     - 2 AO21x1
   * - total
     - 59
     - 73

The AND2 spares and their inverters cover bits whose output comes out
inverted. Bit 1 is the one in release 1.1, but the re-laid bank of release
1.2 can invert others. The zeros are taken on QN with OR gates, because an
AND tree needs a true value of every bit. In release 1.1, 55 of the 56
operand bits have an inverter on QN that could serve, but a re-laid bank
need not, and each missing one costs a spare inverter. NOR3x2 is for the
carry's slew, which reaches 225.6 ps on the x1 against the library's limit
of 320 ps. The flag term must go behind the flag's next-state gate and
never onto the pin of the sum's carry.

After ECO 3 the count paths must keep at least 20 ps in this trial's
timing, and the bank's worst path (the sum's) may lose no more than the
4 ps that coupling took in the trial. Both paths start at
``u_accumulate.forward`` and end at a register file through the same
branch of the tree, so their offsets to the other timings should be alike.
In the bank's sign-off that is at least 37 ps on the count and 27 ps on
the bank, and in flat timing at least 24 ps and 13 ps. The default cluster
leaves 16.9 ps of the count's margin for spare routes that differ from the
trial's.

Not checked
-----------

The trial ran on release 1.1, not on the re-laid bank of release 1.2,
whose places and inverted bits will differ. Its cluster legalizes new cells
into free sites near one point, while the spares will be placed before the
route at half density. The route did not hold the wires of untouched nets,
and the bank's clock insertion was not compared, although the launch clock
moved by 0.7 ps. No sign-off or flat timing was run on the trial, and the
offsets above are taken from the sum path.
