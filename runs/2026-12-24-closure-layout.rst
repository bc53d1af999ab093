Closure of the layout: slew budget, SRAM keep-out, side taps and status registers
==================================================================================

Layout of commit 55afb82 (partition and top rebuilt from the sources at 8
threads), flat timing and the clock report of ``make flat-timing`` and ``make
clock-report`` on it. The starting point is the layout of commit 60bb9b1 (run
records of the top's boundary clocking and the top's sign-off).

Slew at the partitions' outputs
-------------------------------

The top's sign-off listed 88 pins over the top's 0.75 ns slew limit, all of them
``cfg_rdata`` of the four partitions and the top buffer right behind each:

.. code-block:: text

   u_stripe1/cfg_rdata[7]                  0.750000    0.929206   -0.179206 (VIOLATED)
   wire8992/A                              0.750000    0.929206   -0.179206 (VIOLATED)

The top hangs only 6 fF on that pin before its first buffer. The partition's
timing view gives the pin 0.141 pF of its own, the net inside the partition
from a register far from the port to the pin, on one driver, and the view's
transition at the least load is already 0.89 ns. The partition had no slew limit
but the library's 2.5 ns. The load that the top puts on each partition output up
to its first buffer was read from the routed top (wire and pin capacitance at
the slow corner, all 588 outputs of the four instances): at most 0.118 pF
(``u_stripe1/scan_out[0]``), 0.094 pF on ``trn_pass``, 0.091 pF on ``out_crc``.

Fix: the partition's constraints in both modes set the top's 0.75 ns slew limit
and a load budget of 0.150 pF on every output, and the partition's repair keeps
a 20% slew margin as the top's does. The view's largest output pin capacitance
fell from 0.141 pF to 0.075 pF, and its transition at the least load from
0.89 ns to at most 0.17 ns. The partition's own extracted timing met at every
corner and mode (setup +0.239 ns slow, hold +0.049 ns shift fast).

Well rule under the pass-map SRAM
---------------------------------

The row under the pass-map SRAM ended 2.18 um below it (the top's halo is
1 um), and the n-well of its cells came within 1.66 um of the SRAM's bottom
n-well (NW.b1 asks 1.8 um). A first keep-out of 2 um cut nothing, because the
row already ended 2.18 um away. Rows now keep 4 um from every SRAM, as inside
the partition, and the row under the pass-map SRAM is cut back (``Row ROW_4 cut
back from u_train_seq.u_pass_map.u_macro``).

Side taps and status registers
------------------------------

Flat timing of 60bb9b1 failed hold by 0.033 ns at the first stripe stage's side
taps, which hung on each partition's leaf net, and missed the partition budget
at ``lb_line`` of partitions 0 and 1 (4.70 and 4.35 ns of 4.0). The side taps are
now fed from the H-tree branch ahead of the leaf buffer. For the budget, four
placements of the realignment controller were tried:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - result
   * - 16
     - closed region for the controller and the register master at the band's
       center, at a quarter density (2,172 x 53 um for 452 registers)
     - global route failed: 1,230 nets across 1,091 tracks at x = 3,000 to
       3,650 um
   * - 17
     - all 452 registers of both units held in an array of 602 x 95 um under the
       column's mouth through global placement
     - global route failed: 901 nets across 611 tracks at the column's east edge,
       up to 314% of capacity at (2,938, 144) um
   * - 18
     - the 59 registers at each partition's ``lb_*`` and ``cfg_*`` pins held
       below that partition through global placement
     - routed; budgets met, flat setup -0.070 ns at ``cfg_wdata`` of the register
       master: 2 mm of wire behind its request logic inside one period
   * - 19
     - only the 32 registers that take each partition's outputs held below it
     - routed, flat timing passes (below)

.. code-block:: text

   corner mode   parasitics     setup       TNS  fails      hold       THS  fails
   slow   func   extracted      0.065     0.000      0     0.141     0.000      0
   slow   shift  extracted      0.687     0.000      0     0.141     0.000      0
   fast   func   extracted      2.693     0.000      0     0.015     0.000      0
   fast   shift  extracted      4.420     0.000      0     0.015     0.000      0

   slow   func   inputs max             <=  4.000      3.094      2.252      1.838      3.022
   slow   func   outputs max            <=  4.000      3.438      3.380      3.139      3.450
   fast   shift  inputs min             >=  0.000      0.053      0.052      0.032      0.047
   Flat timing: PASS

The largest figures are ``phy_tap_ctrl`` (3.45 ns of 4.0, on its way to the
top's tap-control port) and ``lb_drop`` of partition 0 (3.09 ns); ``lb_line``
now takes at most 0.85 ns.

Clock report
------------

.. code-block:: text

   core skew over both levels, SRAM clocks included: 0.592 ns (10836 sinks, limit 0.70)    slow
   core skew over both levels, SRAM clocks included: 0.261 ns (10836 sinks, limit 0.70)    fast
   phy0_rx_clk    skew 0.399 ns, insertion 1.155 to 1.554 ns (7060 registers, limit 0.50)
   d2d_stripe        368       4844.4     874575.3   0.55%
   d2d_rx            640       7303.0     357679.9   2.04%
     FAIL d2d_rx hold cells 2.04% of cell area, limit 2.0%

The top's hold cells rose from 1.80% to 2.04%. Of the 640, 209 keep the ISP
outputs' hold budget, 184 the APB inputs', 92 the first stripe stage's inputs
from the partitions, 33 the tap-control outputs and 36 the status registers now
beside the partitions' pins, whose short wire no longer gives the delay that
3.7 mm gave. A hold margin of 0.05 ns instead of 0.1 ns at the top (trial 20)
brought the share to 2.00% but left ``trn_tap_cmd[10]`` of partition 2 0.005 ns
early in flat timing, and was reverted.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 60bb9b1
     - 55afb82
   * - top slew over 0.75 ns, slow (own final report's repair)
     - 88 pins in sign-off
     - see the top's sign-off run
   * - flat setup, slow func
     - -0.007 ns
     - +0.065 ns
   * - flat hold, fast
     - -0.033 ns
     - +0.015 ns
   * - ``lb_line``, worst of the four instances
     - 4.70 ns of 4.0
     - 0.85 ns of 4.0
   * - core skew, slow
     - 0.607 ns
     - 0.592 ns
   * - top hold cells
     - 1.80%
     - 2.04% (over the 2% target)

Not run here: the strict antenna deck (its own run), the sign-off command on
this layout (its own run records).
