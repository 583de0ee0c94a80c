Bank routing: layer reserve and register file spacing
=====================================================

The bank routes on M2 to M6, with the M6 band along the port edge closed to
its signal wires. Two things decided the routing step: how much of each
layer the global router may fill, and six markers that no routing can
remove.

Layer reserve
-------------

With no reserve the global router ended without overflow, but reported that
13% of the die was filled beyond what the detailed router can use, worst at
the pin edge of ``u_way0_sum``. On the layout with touching register files
(see below) the detailed router then took 141 s and left a cut spacing fault
at that pin edge.

::

   [INFO GRT-9011] Tightest area (18.2, 20.5) (20.5, 22.8) um: 122% of what detailed routing can fill; 13.1% of the die is above 100%.
   Violations left: 1 Cut Spacing on V4.
     1 at ( 18.29 35.50 ) - ( 18.31 35.52 ): more nets than tracks

The platform's reserve of a quarter on every layer cleared the detailed
route, but M6, of which the band already takes a third, then ended with 169
gcell edges over its reduced capacity, 145 of them on M6. The router does
not stop on such edges while they have free tracks, so the routing step now
stops on its own whenever the router writes a congestion report, which it
does only for edges over capacity. A quarter on M2 to M5 alone still left
one M3 edge at the mouth of the middle channel one track over. With 15% on
M2 to M5 and none on M6, global routing ends with no overflow on both
layouts, and the detailed router leaves nothing but the register file
markers described below.

.. list-table::
   :header-rows: 1

   * - reserve
     - layout
     - edges over capacity
     - detailed route
     - violations left
   * - none
     - touching
     - 0
     - 141 s
     - 1
   * - 25% on M2 to M6
     - touching
     - 169
     - 12 s
     - 0
   * - 25% on M2 to M5
     - touching
     - 0
     - 14 s
     - 0
   * - 25% on M2 to M5
     - as built
     - 1 (M3)
     - not run
     -
   * - 20% on M2 to M5
     - touching
     - 1
     - not run
     -
   * - 15% on M2 to M5
     - touching
     - 0
     - 28 s
     - 0
   * - 15% on M2 to M5
     - as built
     - 0
     - 36 s
     - 6, all between register files

"Touching" is a trial floorplan in which the abutted register files touch,
as described below, so that only routing faults count there. "As built" is
the floorplan of the flow, with the final clock tree.

Register file spacing
---------------------

Every route of the floorplan as it stands ends with six markers, three for
each abutted pair of register files (way 0 sum and key, way 1 key and sum).
The floorplan steps the row by the register file's width rounded up to whole
sites, 8.370 um for 8.360 um, so the backs of each pair stand 10 nm apart.
Their LEF blocks M1 to M3 over the whole macro, and the two obstructions
break the M1 to M3 spacing rule.

::

   violation type: Metal Spacing
           srcs: inst:u_way0_key.u_macro inst:u_way0_sum.u_macro
           bbox = (26.6660, 19.4400) - (26.6760, 53.0400) on Layer M1

Placing the second register file of a pair at the first one's x plus its
width, so that the two touch, removes the markers and keeps every pin edge
where it was. With that change and the reserve above, the bank routed with
no violation. A gap of one more site instead moved the pin edge of
``u_way1_count_max`` by 54 nm and left 126 faults, 105 of them on M4 along
that pin edge.

.. list-table::
   :header-rows: 1

   * - floorplan
     - reserve
     - violations left
   * - pairs 10 nm apart (as built)
     - 15% on M2 to M5
     - 6, all between register file obstructions
   * - pairs touching
     - 15% on M2 to M5
     - 0
   * - pairs one site further apart
     - none
     - 126

The routing step counts these six and stops. The layout that went to
sign-off is the one that the same script wrote just before it stopped.
Sign-off's own routing check does not count markers between two
obstructions and passed it. The change belongs to the floorplan step and
has not been made there yet.
