Top rebuilt: boundary clocking, slew repair and flat timing
===========================================================

Thirteen top layouts were built this day on the partition of commit 7c58747
(``make gds-top``, 8 threads, about 8 minutes each), each judged by the
routed top's own report, the clock report and flat timing (``make
clock-report``, ``make flat-timing``). The kept layout is that of commit
60bb9b1.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - trial
     - change
     - result
     - decision
   * - 1
     - slew limit of 0.75 ns in the top's constraints, 20% capacitance margin,
       scan port buffers
     - routed clean; hold cells 2.09% (limit 2%)
     - kept, hold cells still over
   * - 2
     - first stripe stage on a tap of its own at the root, matched to 0.25 ns
       ahead
     - that tap's tree spans the die and came out 0.1 ns late after routing
     - replaced by local taps
   * - 3, 4
     - one side tap below each partition, from that partition's leaf
     - global route failed (2,864 tracks over, 127 edges short of tracks) at
       the column's north end; with congestion allowed, 629 router shorts
       where the 212 ISP wires land on their pins
     - four empty rows under the ISP pin row
   * - 5
     - four empty rows under the ISP pins
     - routed clean; flat setup +0.076 ns, hold +0.003 ns; core skew 0.698 ns;
       hold cells 1.87%
     - target found 0.25 ns early, see below
   * - 6
     - taps matched to the view's latest register, no advance
     - hold cells 2.32%; flat hold -0.006 ns at the pass-map SRAM
     - advance added
   * - 7, 9
     - every top tap 0.3 ns ahead of the partitions' latest register
     - hold cells 1.16%, core skew 0.516 ns; flat setup +0.178 ns, hold
       -0.009 ns at 17 ISP outputs; first whole sign-off of the top: 93 pins
       over the slew limit (up to 1.10 ns), two side-tap roots at fanout 11
       and 12 (limit 8), one unlisted crossing at the APB chain's end
     - repair of those
   * - 8
     - placement region for the realignment controller west of the column
     - flat setup -0.045 ns; cfg_rdata of partition 0 took 4.70 ns of its
       4.0 ns budget
     - reverted
   * - 10
     - slew limit 1.2 ns instead of 0.75, tap roots split
     - flat setup -0.562 ns, lb_line of partition 0 took 5.46 ns of 4.0
     - reverted to 0.75 ns
   * - 11, 13
     - 20% slew margin, a last slew and load repair after the hold repair
     - routed clean, see below
     - kept
   * - 12
     - region for the realignment controller and the partition register
       master at the band's center
     - global route failed at the column's north end
     - reverted

Kept layout (commit 60bb9b1)
----------------------------

Routed top, own extracted report: setup +0.660 ns slow and +2.471 ns fast,
hold +0.285 ns slow and +0.111 ns fast, the same in shift mode; 0 router
violations.

.. code-block:: text

   clk_core at the slow corner      count   min    mean   max
   d2d_rx registers                 3099   2.182  2.351  2.441
   u_stripe0 registers              1930   2.594  2.670  2.760
   core skew over both levels, SRAM clocks included: 0.607 ns (limit 0.70)
   phy0_rx_clk skew 0.476 ns (limit 0.50)
   level        hold cells     area um2       of um2   share
   d2d_stripe        336       4516.0     867054.6   0.52%
   d2d_rx            508       6475.6     359102.4   1.80%
   Clock report: PASS

   corner mode   setup     fails   hold     fails
   slow   func   -0.007      1      0.148      0
   slow   shift   0.685      0      0.148      0
   fast   func    2.702      0     -0.033     16
   fast   shift   4.359      0     -0.033     16
   FAIL slow func u_stripe0 outputs max: 4.703 at lb_line[6], limit 4.000
   FAIL slow func u_stripe1 outputs max: 4.353 at lb_line[1], limit 4.000
   FAIL fast func u_stripe2 inputs min: -0.056 at trn_tap_cmd[9], limit 0.000
   Flat timing: FAIL

Causes of what flat timing still fails:

- The realignment controller and the partition register master are placed
  beside partition 3, so the ``lb_*`` wires from partition 0 run 3.7 mm. Two
  regions that held them nearer the center (trials 8 and 12) moved the miss
  to ``cfg_rdata`` or stopped global routing at the column, so the miss
  stands with its figure.
- The side taps hang on the partitions' leaf nets. In flat timing the leaf
  carries the partition's real clock pin load rather than its view's, so
  the side registers of partition 2 arrive 0.23 ns before the main-tap
  registers next to them at the fast corner, and the scan hops from the
  first stripe stage into the CRC checker miss hold by up to 0.033 ns. The
  top's own sign-off times the same paths with the view and passes them.
- ``trn_tap_cmd`` leaves the top's registers, which run 0.3 ns ahead of the
  partition's, so at the partition's pin it arrives up to 0.056 ns before the
  partition's minimum input delay of 0 at the fast corner. The whole path
  meets hold.

Not run: the strict antenna deck of the tools' notes on the top's GDS.
