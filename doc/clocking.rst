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
registers have delay buffers of their own on their leaf nets, which put them
about 0.15 ns behind the partitions' latest registers at the slow corner. The specification's clock
structure section gives the reasons. Each forwarded clock ``phyG_rx_clk`` is
buffered once in the north strip and has its own tree in its partition.

Every figure below comes from ``make clock-report`` on the routed layout of
release 1.2 (commit 01683c1), both levels with the parasitics that the sign-off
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
     - 3,130
     - 2.226 / 2.564 / 2.825
     - 0.959 / 1.072 / 1.164
   * - ``u_stripe0`` registers
     - 2,009
     - 2.480 / 2.539 / 2.632
     - 1.080 / 1.109 / 1.191
   * - ``u_stripe1`` registers
     - 2,009
     - 2.475 / 2.535 / 2.627
     - 1.077 / 1.107 / 1.188
   * - ``u_stripe2`` registers
     - 2,009
     - 2.525 / 2.585 / 2.677
     - 1.112 / 1.141 / 1.223
   * - ``u_stripe3`` registers
     - 2,009
     - 2.524 / 2.584 / 2.676
     - 1.110 / 1.139 / 1.221
   * - SRAMs of ``u_stripe0`` (four)
     - 4
     - 2.184 to 2.213
     - 0.974 to 0.990
   * - SRAMs of ``u_stripe1`` (four)
     - 4
     - 2.179 to 2.208
     - 0.971 to 0.988
   * - SRAMs of ``u_stripe2`` (four)
     - 4
     - 2.229 to 2.258
     - 1.006 to 1.022
   * - SRAMs of ``u_stripe3`` (four)
     - 4
     - 2.228 to 2.257
     - 1.003 to 1.020
   * - pass-map SRAM
     - 1
     - 2.369
     - 1.007

Core skew over both levels, the 17 SRAM clock pins included, is 0.646 ns at the
slow corner and 0.264 ns at the fast corner (limit 0.7 ns), 0.599 and 0.264 ns
over the registers alone. Insertion is at most 2.825 ns (limit 5.1 ns), at the
ISP output registers. The line-buffer SRAM clocks arrive about 0.33 ns before
their partition's registers on purpose, which gives the SRAM read path its
margin.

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
     - 7,062
     - 1.314 to 1.726, 0.411
     - 0.574 to 0.761, 0.186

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
     - 360
     - 4,692
     - 893,567
     - 0.53%
   * - ``d2d_rx``
     - 475
     - 5,042
     - 379,627
     - 1.33%

Both levels meet the 2% target. The cell area includes the spare cells (1.50%
of the partition's and 1.87% of the top's). The top's ISP clock delay buffers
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
     - 2.564
   * - fast
     - 1.072

Flat timing reads the same constraints over both levels, where the mean runs
over all 11,166 registers. From the means above that is about 2.56 ns at the
slow corner and 1.11 ns at the fast one. The ISP and tap-control outputs meet
hold against both references, so a capture clock anywhere between them is
safe.
