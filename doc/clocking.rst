Clock report
============

The core clock ``clk_core`` enters at the south center of the die and reaches
the four partitions through an H-tree in the south band, with equal wire to
each partition's ``clk_core`` pin at the center of its south edge. Inside a
partition its own tree drives the registers and the four line-buffer SRAMs. The
top's registers and the pass-map SRAM hang on taps of the trunk whose delay is
matched to 0.1 ns ahead of the partitions' latest registers, and the first
stripe stage below each partition hangs on a side tap fed from the H-tree's
branch ahead of that partition's leaf buffer, 0.3 ns ahead. The ISP output
registers have delay buffers of their own on their leaf nets, which the
layout sets 0.08 ns behind the partitions' latest registers at the slow corner
on its own estimate. The specification's clock structure section gives the reasons. Each forwarded clock ``phyG_rx_clk`` is
buffered once in the north strip and has its own tree in its partition.

Every figure below comes from ``make clock-report`` on the routed layout of
release 1.4 (commit 01adbe9), both levels with the parasitics that the sign-off
command extracts, in the functional mode.
Times are in ns from the block's clock port.

Core clock
----------

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - slow min / mean / max
     - fast min / mean / max
   * - top registers
     - 3,238
     - 2.198 / 2.431 / 2.651
     - 0.900 / 1.054 / 1.138
   * - ``u_stripe0`` registers
     - 2,023
     - 2.405 / 2.479 / 2.562
     - 1.025 / 1.053 / 1.085
   * - ``u_stripe1`` registers
     - 2,023
     - 2.396 / 2.470 / 2.552
     - 1.017 / 1.045 / 1.077
   * - ``u_stripe2`` registers
     - 2,023
     - 2.454 / 2.528 / 2.610
     - 1.054 / 1.083 / 1.114
   * - ``u_stripe3`` registers
     - 2,023
     - 2.436 / 2.510 / 2.592
     - 1.042 / 1.071 / 1.102
   * - SRAMs of ``u_stripe0`` (four)
     - 4
     - 2.134 to 2.170
     - 0.917 to 0.933
   * - SRAMs of ``u_stripe1`` (four)
     - 4
     - 2.124 to 2.160
     - 0.910 to 0.925
   * - SRAMs of ``u_stripe2`` (four)
     - 4
     - 2.182 to 2.218
     - 0.947 to 0.963
   * - SRAMs of ``u_stripe3`` (four)
     - 4
     - 2.164 to 2.200
     - 0.935 to 0.951
   * - pass-map SRAM
     - 1
     - 2.424
     - 1.023

Core skew over both levels, the 17 SRAM clock pins included, is 0.526 ns at the
slow corner and 0.237 ns at the fast corner (limit 0.7 ns), 0.453 and 0.237 ns
over the registers alone. Insertion is at most 2.651 ns (limit 5.1 ns), among
the top's registers. The line-buffer SRAM clocks arrive about 0.3 ns before
their partition's registers on purpose, which gives the SRAM read path its
margin. The partition's own tree came out about 0.17 ns deeper than release
1.3's, and at the ISP margin of release 1.3 (0.15 ns) the routed ISP registers
reached 0.720 ns of skew (run record of release 1.4).

Forwarded clocks
----------------

The four partitions are one hardened layout, so the four domains have the same
figures.

.. list-table::
   :header-rows: 1

   * - domain
     - registers
     - slow: insertion, skew
     - fast: insertion, skew
   * - ``phy0_rx_clk`` to ``phy3_rx_clk``, each
     - 7,064
     - 1.241 to 1.644, 0.402
     - 0.541 to 0.727, 0.186

The limit is 0.5 ns per domain. The earliest sinks are the lane capture flops
on the tree's short first branch.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - area (um2)
     - of cell area (um2)
     - share
   * - ``d2d_stripe``, each instance
     - 569
     - 6,456
     - 896,234
     - 0.72%
   * - ``d2d_rx``
     - 496
     - 6,216
     - 402,909
     - 1.54%

Both levels meet the 2% target. The cell area includes the spare cells (1.50%
of the partition's and 1.86% of the top's). The top's ISP clock delay buffers
are clock tree cells and are not counted. The top had 2.75% when the ISP
registers sat at the top's mean arrival and the first stripe stage 0.1 ns
ahead (release 1.2 run record).

Insertion to match at the PHY and the ISP
-----------------------------------------

The ISP's capture clock and the PHY's tap-control capture clock must arrive
with the latency of the top's registers, from which the output budgets count.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ns)
   * - slow
     - 2.431
   * - fast
     - 1.054

Flat timing reads the same constraints over both levels, where the mean runs
over all 11,330 registers. From the means above that is about 2.48 ns at the
slow corner and 1.06 ns at the fast one. The ISP and tap-control outputs meet
hold against both references, so a capture clock anywhere between them is
safe.
