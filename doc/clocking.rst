Clock report
============

The core clock ``clk_core`` enters at the south center of the die and reaches
the four partitions through an H-tree in the south band, with equal wire to
each partition's ``clk_core`` pin at the center of its south edge. Inside a
partition its own tree drives the registers and the four line-buffer SRAMs. The
top's registers and the pass-map SRAM hang on taps of the trunk whose delay is
matched to 0.3 ns ahead of the partitions' latest registers, and the first
stripe stage below each partition hangs on a side tap fed from the H-tree's
branch ahead of that partition's leaf buffer. The specification's clock
structure section gives the reasons. Each forwarded clock ``phyG_rx_clk`` is
buffered once in the north strip and has its own tree in its partition.

Every figure below comes from ``make clock-report`` on the routed layout of
commit 55afb82, both levels with extracted parasitics, in the functional mode.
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
     - 3,099
     - 2.162 / 2.346 / 2.480
     - 0.893 / 1.016 / 1.087
   * - ``u_stripe0`` registers
     - 1,930
     - 2.571 / 2.639 / 2.718
     - 1.041 / 1.073 / 1.132
   * - ``u_stripe1`` registers
     - 1,930
     - 2.573 / 2.641 / 2.720
     - 1.042 / 1.074 / 1.133
   * - ``u_stripe2`` registers
     - 1,930
     - 2.609 / 2.676 / 2.755
     - 1.063 / 1.095 / 1.154
   * - ``u_stripe3`` registers
     - 1,930
     - 2.589 / 2.657 / 2.735
     - 1.047 / 1.079 / 1.138
   * - SRAMs of ``u_stripe0`` (four)
     - 4
     - 2.296
     - 0.927 to 0.928
   * - SRAMs of ``u_stripe1`` (four)
     - 4
     - 2.298
     - 0.928 to 0.929
   * - SRAMs of ``u_stripe2`` (four)
     - 4
     - 2.333
     - 0.950
   * - SRAMs of ``u_stripe3`` (four)
     - 4
     - 2.314
     - 0.933 to 0.934
   * - pass-map SRAM
     - 1
     - 2.349
     - 1.040

Core skew over both levels, the 17 SRAM clock pins included, is 0.592 ns at the
slow corner and 0.261 ns at the fast corner (limit 0.7 ns). Insertion is at most
2.755 ns (limit 5.1 ns). The SRAM clocks arrive about 0.35 ns before their
partition's registers on purpose, which gives the SRAM read path its margin.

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
     - 7,060
     - 1.155 to 1.554, 0.399
     - 0.485 to 0.655, 0.171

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
     - 368
     - 4,844
     - 874,575
     - 0.55%
   * - ``d2d_rx``
     - 640
     - 7,303
     - 357,680
     - 2.04%

The top is over the 2% target (listed as open). Of its 640 hold cells, 209
keep the ISP outputs' hold budget, 184 the APB inputs', 92 the first stripe
stage's inputs from the partitions and 33 the tap-control outputs.

Insertion to match at the PHY and the ISP
-----------------------------------------

The ISP's capture clock and the PHY's tap-control capture clock must arrive
with the latency of the top's registers, from which the output budgets count.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ns)
   * - slow
     - 2.346
   * - fast
     - 1.016
