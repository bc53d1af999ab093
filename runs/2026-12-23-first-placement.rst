First placement of both levels
==============================

``make place`` at commit 2749dd4 (8 threads), on the netlists of the first
synthesis. Timing is at the slow corner with ideal clocks, 0.2 ns setup
uncertainty, 5% derates, scan flops swapped in and chains stitched. The
partition took 28 s and the top 23 s.

.. list-table::
   :header-rows: 1

   * - level
     - before repair WNS / TNS (ns)
     - after repair WNS / TNS (ns)
     - utilization
   * - d2d_stripe
     - -0.680 / -1.797
     - +0.133 / 0
     - 62.3% at start, 73.9% placed
   * - d2d_rx
     - -0.755 / -3.218
     - +0.394 / 0
     - 42.7% of the top's own regions

Before repair the worst partition path was the SRAM read: ``A_DOUT[4]`` to
``u_line_buffer.sram_data[2][4]``, with 5.41 ns of clock-to-output and the
capture register placed away from the pin. It is still the worst path after
repair. An exclusive region that pulled the read registers into the channel
between the SRAM rows made it worse (-1.64 ns before repair, -0.175 ns
after), so it was taken out again. The plan's answer is an early SRAM clock
within the skew limit, at the clock tree.

At the top the worst paths before repair were the training sequencer's
center adder behind a 26-lane select (about 18 levels), and ``lb_release``
into the latency monitor, which rides the long net to the four partitions
(-0.44 ns).

The floorplan check (``make check-floorplan``) passed 22 of 22 items on the
partition and 25 of 25 on the top. On a copy of the partition DEF with one
SRAM turned to R0, two lane pins swapped and ``MAX_ROUTING_LAYER`` set to
TopMetal1 it reported three failures and exited with status 2.

``signoff run --early`` on both placed DEFs gave SIGNOFF PARTIAL with lock,
constrained, exceptions and sdc passed at both levels.

Not run here: clock tree, hold, routing, parasitics, IR drop.
