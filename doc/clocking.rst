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
layout sets 0.15 ns behind the partitions' latest registers at the slow corner
on its own extraction. The specification's clock structure section gives the reasons. Each forwarded clock ``phyG_rx_clk`` is
buffered once in the north strip and has its own tree in its partition.

Every figure below comes from ``make clock-report`` on the routed layout of
release 1.3 (commit f741517), both levels with the parasitics that the sign-off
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
     - 2.029 / 2.276 / 2.518
     - 0.877 / 0.982 / 1.072
   * - ``u_stripe0`` registers
     - 2,009
     - 2.267 / 2.334 / 2.386
     - 0.965 / 0.994 / 1.036
   * - ``u_stripe1`` registers
     - 2,009
     - 2.275 / 2.343 / 2.395
     - 0.972 / 1.001 / 1.043
   * - ``u_stripe2`` registers
     - 2,009
     - 2.324 / 2.391 / 2.444
     - 1.008 / 1.037 / 1.079
   * - ``u_stripe3`` registers
     - 2,009
     - 2.291 / 2.358 / 2.410
     - 0.981 / 1.010 / 1.052
   * - SRAMs of ``u_stripe0`` (four)
     - 4
     - 1.998 to 2.001
     - 0.859 to 0.864
   * - SRAMs of ``u_stripe1`` (four)
     - 4
     - 2.007 to 2.010
     - 0.866 to 0.871
   * - SRAMs of ``u_stripe2`` (four)
     - 4
     - 2.056 to 2.059
     - 0.902 to 0.907
   * - SRAMs of ``u_stripe3`` (four)
     - 4
     - 2.022 to 2.025
     - 0.875 to 0.880
   * - pass-map SRAM
     - 1
     - 2.207
     - 0.941

Core skew over both levels, the 17 SRAM clock pins included, is 0.520 ns at the
slow corner and 0.220 ns at the fast corner (limit 0.7 ns), 0.490 and 0.202 ns
over the registers alone. Insertion is at most 2.518 ns (limit 5.1 ns), among
the top's registers. The line-buffer SRAM clocks arrive about 0.33 ns before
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
     - 7,064
     - 1.311 to 1.710, 0.399
     - 0.591 to 0.765, 0.174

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
     - 561
     - 6,653
     - 887,381
     - 0.75%
   * - ``d2d_rx``
     - 459
     - 5,385
     - 380,915
     - 1.41%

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
     - 2.276
   * - fast
     - 0.982

Flat timing reads the same constraints over both levels, where the mean runs
over all 11,166 registers. From the means above that is about 2.33 ns at the
slow corner and 1.00 ns at the fast one. The ISP and tap-control outputs meet
hold against both references, so a capture clock anywhere between them is
safe.
