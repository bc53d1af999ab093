Top routed, flat timing and clock report
========================================

The top was routed on the reworked floorplan of commit fd1aec6 (``make gds``,
6 threads, about 2 minutes for the top with the partition unchanged). Flat
timing and the clock report then ran on both routed levels with extracted
parasitics (``make flat-timing``, ``make clock-report``, commit 9463057 and
after).

Floorplan rework
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route overflow (tracks)
   * - first floorplan
     - pass-map SRAM in the middle of a 132 um band
     - 50,933
   * - 1
     - SRAM to the west end, ISP register region sized for its registers
     - 2,822
   * - 2, 3
     - placement regions for the first and second stripe stages
     - 19,236 and 19,617 (closed regions crowd the rest)
   * - 5
     - band 143.64 um, second stage in a region at the band center
     - 3,792
   * - 7
     - second stage at the base of the center column at 30% density
     - 523 (routed clean, 782 hold buffers on unbuffered ISP outputs)
   * - 8
     - ISP port buffers restored and moved onto their registers
     - 498
   * - 10, kept
     - Metal5 and Metal2 reserves set to what the top really uses
     - 137 before repair, 451 after

Detailed route ended with 0 violations and 0 antenna violations. The top's
own extracted report: setup +0.528 ns and hold +0.202 ns at the slow corner,
setup +2.626 ns and hold +0.059 ns at the fast corner in func, and +1.363 /
+0.202 ns and +4.427 / +0.059 ns in shift.

Clock report (extracted, both levels flat)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - target
   * - core skew, SRAM clock pins included
     - 0.485 ns
     - 0.274 ns
     - at most 0.7 ns
   * - core skew of the registers alone
     - 0.269 ns
     - 0.158 ns
     -
   * - core insertion, top registers min / mean / max
     - 2.128 / 2.298 / 2.397 ns
     - 0.913 / 1.006 / 1.051 ns
     - at most 5.1 ns
   * - core insertion, each partition's registers
     - 2.150 / 2.215 / 2.375 ns
     - 0.893 / 0.915 / 0.993 ns
     -
   * - forwarded-clock skew, each group
     - 0.410 ns
     - 0.200 ns
     - at most 0.5 ns
   * - hold cells, partition
     - 552 cells, 0.69%
     -
     - under 2%
   * - hold cells, top
     - 768 cells, 2.78%
     -
     - under 2%: missed

The early SRAM clocks set most of the core skew, as planned. Most of the
top's hold cells sit on the first stripe stage, fed by the partitions'
``out_*`` pins: the partition's outputs leave early against the top's clock,
which the partition's output budget does not see.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup WNS (ns)
     - failing
     - hold WNS (ns)
     - failing
   * - slow
     - func
     - -0.448
     - 8,093
     - +0.023
     - 0
   * - slow
     - shift
     - -0.558
     - 89
     - -0.026
     - 1
   * - fast
     - func
     - +2.671
     - 0
     - -0.073
     - 3
   * - fast
     - shift
     - +3.967
     - 0
     - -0.118
     - 10

The worst setup path starts at ``scan_en`` and ends at a forwarded-clock flop
in a partition. It falls under the crossing bound of one core period, set with
``-ignore_clock_latency``, while its input delay from the mean clock arrival
still carries 2.44 ns of clock latency, so the bound is spent before the pin.
This is an interaction of the constraints and not a path that functional
operation uses; it is open. The SRAM read inside the partitions reads -0.196
ns flat against +0.100 ns in the partition alone. The four instances' port
slacks differ by up to 0.8 ns at the slow corner, so one set of partition
budgets does not yet hold in all four instances. These rows stand in
``signoff/pending``.
