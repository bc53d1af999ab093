Layout of the changed RTL: flat timing and clock report
=======================================================

Both levels rebuilt to GDS from commit 02a1756, which holds the RTL changes
after the freeze (bounded register accesses, forwarded clock monitor, aligner
line time-out), at 8 threads; then ``make flat-timing`` and ``make
clock-report``. No sign-off run was made on this layout.

.. code-block:: text

   corner mode   parasitics     setup       TNS  fails      hold       THS  fails
   slow   func   extracted      0.171     0.000      0     0.082     0.000      0
   slow   shift  extracted      0.365     0.000      0     0.082     0.000      0
   fast   func   extracted      2.899     0.000      0     0.000     0.000      0
   fast   shift  extracted      4.287     0.000      0    -0.047    -0.330     29

     FAIL slow func u_stripe3 inputs min: -0.028 at cfg_addr[4], limit 0.000
     FAIL fast func u_stripe1 inputs min: -0.027 at trn_tap_cmd[7], limit 0.000
   Flat timing: FAIL

   core skew over both levels, SRAM clocks included: 0.614 ns slow, 0.341 ns fast (limit 0.70)
   phy0_rx_clk    skew 0.459 ns slow, 0.213 ns fast (limit 0.50)
   d2d_stripe        778       8611.1     876184.6   0.98%
   d2d_rx            268       3122.6     357273.5   0.87%
   Clock report: PASS

The 29 hold misses are ISP outputs (``isp2_data[7]`` -0.05 ns) in the shift
mode at the fast corner, and the budget misses are top registers that drive
partition inputs and arrive up to 0.028 ns before the partitions' mean clock.
Both sit on the hold side of the top's 0.3 ns clock advance, which the layout
of commit 55afb82 met with 0.015 ns to spare; the new RTL moved the top's
placement and tree. Not investigated further in this run: the paths' clock
arrivals against the tap target, and whether the top's hold repair sees these
outputs in the shift mode.

The top's hold-cell share fell from 2.04% to 0.87% and now meets its target,
while the partition's rose from 0.55% to 0.98%.
