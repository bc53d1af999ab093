Flat closure of the changed RTL
===============================

The layout of commit 02a1756 (the RTL after the freeze changes) failed flat
timing on hold at the fast corner: 29 ISP outputs in the shift mode (worst
-0.047 ns at ``isp2_data[7]``) and three partition input budgets on the hold
side (-0.028 ns at ``cfg_addr[4]`` of ``u_stripe3``). Every top layout below
was built at 8 threads from the placement of the same netlist, with flat
timing and the clock report after it.

Cause
-----

Both miss on paths that start at the top's registers. The ISP outputs and the
partition inputs count from a mean clock arrival, and in flat timing that mean
runs over all 11,130 registers, of which the partitions hold four fifths. The
top's registers were matched 0.3 ns ahead of the partitions' latest registers,
so they launched about 0.19 ns (shift, fast) before the reference:

.. code-block:: text

   isp2_data[7], fast, shift
     launch  g_stripe[2].u_pipe.isp_data[7]/CLK            0.799
     arrival isp2_data[7]                                  1.061
     reference u_stripe3/u_regs.lost_lock[18]/CLK (flat)   1.058  + 0.050 = 1.108
     reference u_reg_bank...count[14]/CLK (top alone)      0.870  + 0.050 = 0.920

Meanwhile the paths into the top kept 0.3 to 0.5 ns (outputs of the
partitions, hold side, -0.505 ns at the slow corner).

Trials
------

.. list-table::
   :header-rows: 1

   * - tap advance, other change
     - flat setup (ns)
     - flat hold (ns)
     - budgets
     - top hold cells
   * - 0.3 ns (commit 02a1756)
     - +0.171
     - -0.047 (ISP outputs)
     - 3 missed, -0.028
     - 0.87%
   * - 0.0 ns
     - +0.105
     - -0.025 (first stripe stage, shift)
     - met
     - 2.58%
   * - 0.1 ns
     - -0.005 (``scan_in[6]`` into a chain-6 register, func)
     - -0.002 (pass-map SRAM ``A_DIN``)
     - met, least 0.02
     - 1.76%
   * - 0.1 ns, each partition's scan pins moved below it
     - -0.275 (register bank read)
     - -0.009 (``scan_in`` into chains 6 and 7, shift)
     - met
     - not read

The trial with the scan pins below the partitions was dropped: the short wires
left the chain-6 and chain-7 entries without hold delay in the shift mode, and
the new placement of the register bank missed setup.

Three timers disagreed on the last few tens of ps. On the 0.1 ns layout with
the scan pins moved, the register bank read path read +0.211 ns in the
router's final report, -0.043 ns in the sign-off command and -0.275 ns in flat
timing, which then extracted its own parasitics with the platform's rules.
The sign-off command extracts with the kit's OpenRCX rules and its own via
resistances. Flat timing and the clock report now read the parasitics that the
sign-off command writes for each routed level (a run of its parasitics check
alone), so flat timing and each level's sign-off time the same wires. With them
the pass-map SRAM's hold on the 0.1 ns layout read +0.013 ns instead of
-0.002 ns.

The remaining setup miss is ``scan_in[6]`` in the functional mode, through
2.6 mm of band wire into the forwarded-clock register that starts chain 6.
The flat constraints bound every ``clk_core`` to ``phyG_rx_clk`` path by one
period, and ``scan_in`` counts from the clock's mean arrival (2.8 ns) while
the bound ignores the capturing clock's latency. The path carries data only
in scan shift, where ``scan_mode`` clocks those registers from ``clk_core``,
and ``scan_en`` is held low in the functional mode, so the flat constraints
now cut ``scan_in`` to the forwarded clocks, with that reason beside the
exception. It exists only in flat timing, since the top's own constraints
see the partitions as timing views.

Result
------

Tap advance 0.1 ns, the post-route ECO on (one round, worst slew 0.656 to
0.688 ns of 0.75, no router markers), flat timing on the sign-off command's
parasitics, layout of commit 0b5121f:

.. code-block:: text

   corner mode   parasitics     setup       TNS  fails      hold       THS  fails
   slow   func   extracted      0.216     0.000      0     0.142     0.000      0
   slow   shift  extracted      0.466     0.000      0     0.142     0.000      0
   fast   func   extracted      2.822     0.000      0     0.014     0.000      0
   fast   shift  extracted      4.223     0.000      0     0.014     0.000      0
   Flat timing: PASS

   core skew over both levels, SRAM clocks included: 0.514 ns slow, 0.332 ns fast
   phyG_rx_clk    skew 0.459 ns slow, 0.219 ns fast
   d2d_stripe        778       8611.1     876184.6   0.98%
   d2d_rx            612       6366.7     360831.5   1.76%
   Clock report: PASS

The top's timing, electrical, crossing, clock and constraint checks of the
sign-off command passed on the same layout (setup +0.416 ns, hold +0.093 ns,
worst slew under 0.75 ns), so the slew row left the pending list.

Before it, a whole partition sign-off run on the changed RTL's partition
(layout of commit 02a1756, unchanged since) gave 27 checks passed and failed
crossings only: the clock monitor's heartbeat synchronizer had no entry, and
the stitch now ends chain 6 on a FIFO word register rather than a write
pointer. Both entries were added; the top's chain-end entry moved to the APB
write-data register that the stitch now puts last. A check of crossings
alone then passed at both levels. The chain-end entries still name whichever
registers the stitch puts last.

Not checked here: the sign-off command's DRC, LVS and the rest of its checks
on this top layout, which the whole runs that follow cover.
