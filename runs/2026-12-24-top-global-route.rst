Top global route on the first floorplan
=======================================

At commit 437a27a the top went through placement and clock tree with the
routed partition's views, and stopped at global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - hold fast (ns)
     - other
   * - placement, ideal clocks
     - +0.287
     - not timed
     - 92% of the die with the partitions
   * - clock tree, after repair
     - +0.292
     - +0.102
     - 163 hold cells, 0.73% of cell area
   * - global route
     - not reached
     - not reached
     - overflow 50,933 tracks, 12% of the die

The trunk reaches the four partition clock pins in 0.718 to 0.725 ns at the
slow corner and 0.365 to 0.371 ns at the fast one. The top's flops are
clocked at 2.279 to 2.405 ns (mean 2.299) against 2.32 ns for the partitions'
registers in their views, and the pass-map SRAM at 2.133 ns. Taken together
that estimates 0.46 ns of core skew across both levels at the slow corner and
an insertion of about 2.6 ns; these mix the partition's view with the top's
placement-stage wires and are estimates.

Cause of the overflow. The pass-map SRAM sits at x 2,113 to 2,530 um in the
132 um south band and leaves 13.5 um of Metal1 to Metal4 for the western
buses: 1,105 nets reach the center through 652 tracks. Moving the SRAM under
the west end of partition 1 halved the overflow (44,000 to 21,000 tracks),
and the rest sat at the north end of the center column, where the 212 ISP
pins and their output registers are. Opening TopMetal1 over the partitions
took 57,000 to 51,000 tracks. A detailed route tried on the 21,000-track
trial grew from 21,700 to 92,000 violations and was stopped.
