Integration notes
=================

``d2d_rx`` is a hard block of 5,280.48 x 1,323.00 um that sits between the PHY row
on its north edge and the ISP. It takes four groups of 26 die-to-die lanes, each
with its own forwarded clock, and gives the ISP four aligned 48-bit stripes on
``clk_core``. Software controls it over APB. These notes cover what the chip needs
to do around it. Ports and registers are in the interface description.

Bring-up
--------

The sensor must apply the same column-shift repair as the receiver, so training
involves software and the sensor. The sequence is:

1. Start ``clk_core`` and ``apb_pclk``, and have the PHY forward its clocks on all
   four groups. Every clock must run when the resets are released, or a domain
   stays in reset until its clock starts.
2. Hold ``rst_core_n`` low for at least 10 ``clk_core`` cycles and ``apb_presetn``
   for at least 2 ``apb_pclk`` cycles. For 3 ``apb_pclk`` cycles after
   ``rst_core_n`` rises, APB transfers still end with ``apb_pslverr``.
   Reading ID (0xD2D00001) without an error shows that the block is ready.
   ``scan_mode`` and ``scan_en`` are tied to 0 in functional use.
3. Have the sensor send PRBS7 on all 26 lanes of every group. Set TRAIN_CFG
   and IRQ_ENABLE if the reset values do not suit.
4. Write TRAIN_START (CTRL bit 0). The block sweeps 32 PHY taps, centers every
   lane and builds the repair maps. Wait for "maps ready" (IRQ_STATUS bit 0, or
   TRAIN_STATUS state 3).
5. Read REPAIR_MAP_0 to REPAIR_MAP_3. Each gives up to two failed lanes of its
   group and whether the group failed. The pass-map SRAM cannot be read until
   training has ended (its accesses end with ``apb_pslverr`` in states 1 to 4).
6. Configure the sensor with the same failed lanes for each group, and switch it
   to sending the alignment word 0x5A3 on every lane.
7. Write CONFIRM (CTRL bit 1). The block restarts word alignment, waits until
   every lane in use is locked or LOCK_TIMEOUT has passed, and releases the
   datapath resets of all good groups together. Wait for "training complete"
   (IRQ_STATUS bit 2, or TRAIN_STATUS state 5).
8. Check TRAIN_STATUS. A failed group (bits 7:4) never delivers lines, and since
   a line is released only when all four stripes hold it, no output reaches the
   ISP while a group has failed.
9. Start mission traffic. Lines of a frame must follow each other with no gap.
   Output begins with the first line that all four stripes hold.

In mission traffic, CRC_GOOD_S and CRC_BAD_S, the LINES counters and the
partitions' LOST and FLUSHES registers show the state of the link. To train
again, stop mission traffic, have the sensor send PRBS7 and go back to step 4.
TRAIN_START sets every group's datapath reset (partition CTRL bit 0) before the
sweep, so no line is written while the lanes move.

Power connection
----------------

The block's top grid is TopMetal2 straps over the whole die. The chip grid must
feed them at points no more than 200 um apart along every strap, for both
supplies. The block's static IR drop limit of 3% counts from those points, split
as 1.5% at the top and 1.5% in a partition. The chip grid's own drop up to the
feed points is outside it.

Clock latency
-------------

The output budgets count from the mean arrival of ``clk_core`` at the block's
registers, not from the ``clk_core`` port. The ISP's capture clock and the PHY's
capture clock for ``phyG_tap_ctrl`` must therefore arrive with the latency below.
Any difference moves between the block's share of the budget and the ISP's or
the PHY's share. The lane inputs need no such match, since they are timed against their
forwarded clock.

.. list-table::
   :header-rows: 1

   * - corner
     - mean ``clk_core`` latency at the port registers
     - spread (least to most)
   * - slow (1.08 V, 125 C)
     - 2.35 ns (mean of the top's registers)
     - 2.18 to 2.44 ns
   * - fast (1.32 V, -40 C)
     - 1.00 ns
     - 0.89 to 1.06 ns

The figures come from the clock report on both routed levels of commit
60bb9b1 with extracted parasitics (run record of the top's boundary clocking).
They cover all of the top's registers, which are clocked 0.3 ns ahead of the
partitions' registers on purpose (2.67 to 2.70 ns mean at the slow corner).
The ISP output registers alone are a subset of that spread, and a report of
them alone is not made yet. The plan had about 4 ns, within the limit of
5.1 ns.

Port budgets
------------

Every input is assumed to be driven by a cell of ``sg13g2_buf_4`` strength, and
every output to see 10 fF. Setup uncertainty is 0.2 ns and hold uncertainty
50 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - ports
     - clock
     - budget outside the block
     - counted from
   * - ``phyG_rx_data[51:0]``
     - ``phyG_rx_clk``
     - input, 0 ns least, 2.4 ns most
     - the forwarded clock pin
   * - ``phyG_tap_ctrl[10:0]``
     - ``clk_core``
     - output, 3.0 ns
     - mean arrival at the registers
   * - ``ispS_data``, ``ispS_valid``, ``ispS_sol``, ``ispS_eol``, ``ispS_sof``,
       ``ispS_eof``
     - ``clk_core``
     - output, 3.3 ns
     - mean arrival at the registers
   * - APB inputs and outputs, ``irq``
     - ``apb_pclk``
     - 8 ns each way
     - mean arrival at the registers
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - shift at 25 MHz (40 ns)
     - as set in the ``shift`` constraints

Pins
----

All wide interfaces are on the north edge, which abuts the PHY row. The exact
positions are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - edge
     - pins, west to east
   * - north, above partition G
     - the PHY's bump order, lanes 0 to 12 (bit 1 then bit 0 of each, which is
       ``phyG_rx_data[1]``, ``[0]``, ``[3]``, ``[2]`` and so on to ``[24]``), then
       ``phyG_rx_clk``, then lanes 13 to 25 (``phyG_rx_data[27]``, ``[26]`` to
       ``[50]``), then ``phyG_tap_ctrl[10:0]``
   * - north, center
     - ``isp0_*`` to ``isp3_*`` in the order of the ISP's channels, above the
       center column between partitions 1 and 2
   * - south, center
     - ``clk_core``, ``rst_core_n``, ``apb_pclk``, ``apb_presetn``, the APB bus
       and ``irq``
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``

Hand-off views
--------------

The Makefile builds every view from the routed block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the whole block, partitions and SRAMs merged
   * - LEF
     - abstract of ``d2d_rx`` with outline, pins and obstructions
   * - Liberty
     - timing model of ``d2d_rx``, one per corner, slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C). The SRAMs' fast view is characterized at -55 C
   * - netlist
     - gate-level Verilog of both levels, with scan
   * - SPEF
     - extracted parasitics of both levels, one per corner
   * - SDC
     - the block's constraints, one per mode (``func`` and ``shift``)
