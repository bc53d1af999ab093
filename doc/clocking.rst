Clock report
============

The core clock ``clk_core`` enters at the south center of the die and reaches
the four partitions through an H-tree in the south band, with equal wire to
each partition's ``clk_core`` pin at the center of its south edge. Inside a
partition its own tree drives the registers and the four line-buffer SRAMs. The
top's registers and the pass-map SRAM hang on taps of the trunk whose delay is
matched to 0.1 ns ahead of the partitions' latest registers, and the first
stripe stage below each partition hangs on a side tap fed from the H-tree's
branch ahead of that partition's leaf buffer. The specification's clock
structure section gives the reasons. Each forwarded clock ``phyG_rx_clk`` is
buffered once in the north strip and has its own tree in its partition.

Every figure below comes from ``make clock-report`` on the routed layout of
commit 0b5121f, both levels with the parasitics that the sign-off command
extracts, in the functional mode.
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
     - 3,106
     - 2.312 / 2.485 / 2.825
     - 0.935 / 1.055 / 1.156
   * - ``u_stripe0`` registers
     - 2,006
     - 2.593 / 2.674 / 2.762
     - 1.126 / 1.164 / 1.244
   * - ``u_stripe1`` registers
     - 2,006
     - 2.605 / 2.685 / 2.773
     - 1.135 / 1.174 / 1.253
   * - ``u_stripe2`` registers
     - 2,006
     - 2.634 / 2.715 / 2.802
     - 1.150 / 1.188 / 1.267
   * - ``u_stripe3`` registers
     - 2,006
     - 2.611 / 2.692 / 2.780
     - 1.131 / 1.169 / 1.249
   * - SRAMs of ``u_stripe0`` (four)
     - 4
     - 2.340
     - 1.037 to 1.038
   * - SRAMs of ``u_stripe1`` (four)
     - 4
     - 2.351
     - 1.047
   * - SRAMs of ``u_stripe2`` (four)
     - 4
     - 2.380 to 2.381
     - 1.061
   * - SRAMs of ``u_stripe3`` (four)
     - 4
     - 2.358
     - 1.042 to 1.043
   * - pass-map SRAM
     - 1
     - 2.495
     - 1.070

Core skew over both levels, the 17 SRAM clock pins included, is 0.514 ns at the
slow corner and 0.332 ns at the fast corner (limit 0.7 ns). Insertion is at most
2.825 ns (limit 5.1 ns). The line-buffer SRAM clocks arrive about 0.33 ns before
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
     - 7,061
     - 1.154 to 1.614, 0.459
     - 0.515 to 0.734, 0.219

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
     - 778
     - 8,611
     - 876,185
     - 0.98%
   * - ``d2d_rx``
     - 612
     - 6,367
     - 360,832
     - 1.76%

Both levels meet the 2% target. The top had 2.04% on the layout of commit
55afb82, with its registers 0.3 ns ahead of the partitions, and 2.58% in a
trial with no advance. At 0.1 ns the paths into the top need more delay cells
than at 0.3 ns, and the paths out of it fewer.

Insertion to match at the PHY and the ISP
-----------------------------------------

The ISP's capture clock and the PHY's tap-control capture clock must arrive
with the latency of the top's registers, from which the output budgets count.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ns)
   * - slow
     - 2.485
   * - fast
     - 1.055

Flat timing reads the same constraints over both levels, where the mean runs
over all 11,130 registers. From the means above that is about 2.63 ns at the
slow corner and 1.14 ns at the fast one, 0.15 and 0.09 ns later than the top's
own. The ISP and tap-control outputs meet hold against both references, so a
capture clock anywhere between them is safe.
