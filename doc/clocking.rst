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
release 1.5 (commit d62a1ab), both levels with the parasitics that the sign-off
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
     - 3,430
     - 2.197 / 2.482 / 2.662
     - 0.972 / 1.088 / 1.147
   * - ``u_stripe0`` registers
     - 2,023
     - 2.415 / 2.495 / 2.570
     - 1.074 / 1.100 / 1.153
   * - ``u_stripe1`` registers
     - 2,023
     - 2.408 / 2.487 / 2.562
     - 1.069 / 1.095 / 1.149
   * - ``u_stripe2`` registers
     - 2,023
     - 2.453 / 2.532 / 2.608
     - 1.096 / 1.122 / 1.176
   * - ``u_stripe3`` registers
     - 2,023
     - 2.443 / 2.522 / 2.598
     - 1.089 / 1.115 / 1.168
   * - SRAMs of ``u_stripe0`` (four)
     - 4
     - 2.182 to 2.184
     - 0.952 to 0.964
   * - SRAMs of ``u_stripe1`` (four)
     - 4
     - 2.174 to 2.176
     - 0.947 to 0.959
   * - SRAMs of ``u_stripe2`` (four)
     - 4
     - 2.220 to 2.222
     - 0.974 to 0.986
   * - SRAMs of ``u_stripe3`` (four)
     - 4
     - 2.210 to 2.212
     - 0.967 to 0.979
   * - pass-map SRAM
     - 1
     - 2.473
     - 1.083

Core skew over both levels, the 17 SRAM clock pins included, is 0.488 ns at the
slow corner and 0.228 ns at the fast corner (limit 0.7 ns), 0.464 and 0.204 ns
over the registers alone. Insertion is at most 2.662 ns (limit 5.1 ns), among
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
     - 1.074 to 1.490, 0.416
     - 0.486 to 0.669, 0.183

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
     - 795
     - 9,001
     - 904,852
     - 0.99%
   * - ``d2d_rx``
     - 1,153
     - 14,904
     - 450,111
     - 3.31%

The partition meets the 2% target and the top misses it, which signoff/pending
lists. Most of the top's hold cells sit on the paths from the partitions'
outputs into the first stripe stage's registers, and on scan hops into them,
whose side-tap clock arrives later after global routing than the clock tree
expects (run record of release 1.5). Release 1.4's top had 1.54%.

The cell area includes the spare cells (1.51% of the partition's and 1.95% of
the top's). The top's ISP clock delay buffers are clock tree cells and are not
counted. The top had 2.75% when the ISP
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
     - 2.482
   * - fast
     - 1.088

Flat timing reads the same constraints over both levels, where the mean runs
over all 11,522 registers. From the means above that is about 2.50 ns at the
slow corner and 1.10 ns at the fast one. The ISP and tap-control outputs meet
hold against both references, so a capture clock anywhere between them is
safe.
