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
feed points is outside it. The sign-off runs on the layout of commit 0b5121f
measured 0.47% at the top and 0.10% in the partition, so the block uses 0.57% of
its 3%.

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
     - 2.49 ns (mean of the top's registers)
     - 2.31 to 2.83 ns
   * - fast (1.32 V, -40 C)
     - 1.06 ns
     - 0.94 to 1.16 ns

The figures come from the clock report on both routed levels of commit
0b5121f with the sign-off command's parasitics (doc/clocking.rst gives the
whole report). They cover all of the top's registers, which are clocked about
0.2 ns ahead of the partitions' registers on purpose (2.67 to 2.72 ns mean at
the slow corner).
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

Partition budgets
-----------------

One set of budgets serves all four partition instances. The partition's
constraints give every ``clk_core`` port 60% of the period (4.0 ns) outside the
partition, counted from the mean clock arrival at the instance's own registers,
and a least time of 0 on the hold side. Every output is sized for a load of
0.150 pF up to the top's first buffer, and every pin's slew must stay under
0.75 ns. An input is timed inside the partition as driven by a cell of
``sg13g2_buf_4`` strength. The top may drive it with any cell that keeps the
pin's slew under 0.75 ns, since the partition's timing view takes the real slew.
The load budget was 10 fF until the top's routed layout of commit 60bb9b1
showed 0.118 pF on one output and 0.93 ns of slew at ``cfg_rdata``, and it now
keeps a quarter over the largest load measured.

The measured figures come from flat timing of the layout of commit 0b5121f
(``make flat-timing`` on the sign-off command's parasitics of both levels,
functional mode). Each figure is the
outside part of the path at the worst port of the group over the four instances,
with the partition index in parentheses. The hold side is the least time for inputs and
the earliest arrival for outputs.

.. list-table::
   :header-rows: 1
   :widths: 26 22 20 16 16

   * - port group
     - budget
     - slow, late / hold side (ns)
     - fast (ns)
     - worst margin (ns)
   * - ``lb_release``, ``lb_drop``
     - input, at most 4.000 ns, at least 0
     - 3.52 (0) / 0.45 (3)
     - 1.39 / 0.16 (3)
     - 0.16
   * - ``trn_tap_cmd``, ``trn_check``
     - input, at most 4.000 ns, at least 0
     - 2.04 (0) / 0.12 (1)
     - 0.72 / 0.02 (1)
     - 0.02
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - input, at most 4.000 ns, at least 0
     - 3.12 (0) / 0.11 (3)
     - 1.08 / 0.04 (2)
     - 0.04
   * - ``out_*``, ``out_crc``
     - output, at most 4.000 ns, at most 0 early
     - 1.41 (1) / -0.31
     - 0.50 / -0.15
     - 0.15
   * - ``lb_count``, ``lb_line``, ``lb_busy``
     - output, at most 4.000 ns, at most 0 early
     - 0.83 (3) / -0.36
     - 0.35 / -0.15
     - 0.15
   * - ``trn_pass``, ``trn_done``
     - output, at most 4.000 ns, at most 0 early
     - 2.52 (0) / -0.44
     - 0.94 / -0.16
     - 0.16
   * - ``cfg_rdata``, ``cfg_ready``, ``cfg_irq``
     - output, at most 4.000 ns, at most 0 early
     - 0.72 (3) / -0.36
     - 0.29 / -0.15
     - 0.15
   * - ``phy_tap_ctrl``
     - output, at most 4.000 ns, at most 0 early
     - 3.05 (0) / -0.52
     - 3.00 / -0.24
     - 0.24

The line buffer's outputs ``lb_run_start``, ``lb_lost``, ``lb_next_valid``
and ``lb_next_follows`` came with release 1.4, after the run above. They have
the budget of the other status outputs, and flat timing checks them with the
outputs of each instance.

The scan ports are timed in the ``shift`` mode against 40 ns. The lane inputs
``phy_rx_data`` count from the forwarded clock pin (0 to 2.4 ns) and are not a
``clk_core`` budget.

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

``make handoff`` writes every view from the routed databases of both levels
into ``build/handoff``, each file in a session of its own, and lists the
sha256 of each in ``build/handoff/MANIFEST``. The target fails when a view is
missing or empty, when a partition view differs from the one that the top's
placement read, when a stage of either level does not rest on the current
stage before it, or when the GDS does not hold the cells below. The check
reads the order of the stages from the stamps, walking each level back from
its GDS to its synthesized netlist. Before the views, ``make handoff`` runs
the check's self-test (``tests/cases/handoff_chain.py``), which builds a
stage chain in a scratch folder and sees the check fail on a stage redone
after the next one, a changed netlist, a missing stamp and a first stage that
does not name the netlist.

The corners are those of sign-off. Slow is 1.08 V and 125 C with the
extracted capacitance 12% over the kit's nominal rules, typical is 1.20 V and
25 C at nominal, and fast is 1.32 V and -40 C with 12% less. The SRAMs' fast
view is characterized at -55 C. The scripts are in ``flow/scripts``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 14 18

   * - file
     - contents
     - corner, mode
     - script
     - checked by
   * - ``d2d_rx.gds``
     - the whole block, with 4 ``d2d_stripe`` and 17 SRAMs (16 of 256x48, one
       of 256x32) merged, copied from the top's final GDS
     - none
     - ``handoff_gds.py``
     - ``handoff_gds.py`` (cells, their counts and the outline); sign-off's
       DRC and LVS and ``make sram-wells`` read the same file
   * - ``d2d_rx.lef``
     - abstract of ``d2d_rx``: outline, pins, obstructions on Metal1 to
       TopMetal1, supply pins ``VDD`` and ``VSS`` on TopMetal2
     - none
     - ``handoff_lef.tcl``
     - ``handoff_check.py`` (supply pins, obstructions)
   * - ``d2d_rx_MODE_CORNER.lib``
     - timing model of ``d2d_rx``, six files
     - each corner, ``func`` and ``shift``
     - ``handoff_liberty.tcl``
     - none beyond the size check
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - routed netlist of ``d2d_rx`` and of ``d2d_stripe``, without and with
       supply pins
     - none
     - ``handoff_netlist.tcl``
     - none; the flow's netlist of the same database is read by equivalence,
       scan shift, the reset check and flat timing
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics of each level
     - each corner
     - ``handoff_spef.tcl``
     - none; at every corner the top's files matched the extraction of its
       last sign-off run within 0.001% on every net
   * - ``LEVEL.MODE.sdc``
     - constraints of each level as sign-off read them
     - ``func`` and ``shift``, every corner
     - ``handoff_sdc.tcl``
     - none beyond the size check
   * - ``d2d_stripe.lef``, ``d2d_stripe_CORNER.lib``
     - the partition's abstract and timing views, copied from the partition's
       build
     - each corner, ``func``
     - ``abstract.tcl``
     - ``handoff_check.py`` (same sha256 as in the top's placement stamp)

The timing models come in both modes, because in scan shift the APB, PHY and
ISP ports are timed on ``clk_core`` at 25 MHz, which the functional model
times on their own clocks. They are written without the SDC's port drivers
and derates, as the partition's views are. The timer leaves path exceptions
with ``-through`` or ``-to`` out of a model, so a model may be tighter than
sign-off on such paths.

The partition's views hold the functional mode only, with its lane and scan
chain 6 and 7 checks against ``phy_rx_clk``. The top's shift constraints hold
``phyG_rx_clk`` at 0, so the top's shift model has no checks at those ports
(``scan_in`` and ``scan_out`` 6, 7, 14, 15, 22, 23, 30 and 31, and the lanes).
These paths are timed only by flat timing.

The constraints are written rather than copied. The committed files source
the sign-off command's helper from the machine and find the register that
the port budgets count from on the loaded layout, so they cannot be read
without both. The written files name that register and carry every clock,
budget, case analysis and exception as read, but not the comments. The
register is chosen with all three corners loaded, as the one nearest the mean
arrival at every corner. Sign-off reads the committed files one corner at a
time and may choose another register near the mean.

The abstract leaves TopMetal2 without an obstruction. Signals stop at
TopMetal1, so TopMetal2 holds only the supply straps, which are the pins, and
the chip grid can land on them anywhere. The netlist without supply pins
leaves out filler and decap cells but keeps the antenna diodes, which load
their nets in the SPEF. The netlist with supply pins keeps every cell.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a later fix can be made in
the metal layers alone. They are placed in the post-route ECO stage by
``flow/scripts/eco_spares.tcl``, which the level's ``SPARES_TCL`` setting
names. On the routed database it removes the fillers, starts incremental
global routing and sources ``flow/scripts/spare_cells.tcl``, which places and
ties the spares in free row space without moving any other cell. The stage
then routes the new tie nets and fills again. Because the spares come after
routing, they stay off the clock tree, the scan chains and timing repair. The
stage fails on a router marker or an antenna violation, and on any cell of
the routed level that moved, changed or was reconnected. At both levels
the stage's slew, load and timing repair runs after the spares, so that its
extraction includes their tie nets. The spare script writes its report to the path in
``::spare_report`` (or ``SPARE_REPORT``), which is the stage's report.

Every standard cell must lie within 150 um of a cluster. The distance is
measured from the cell's center to the cluster's center, which is the mean of
the centers of the cluster's cells, and it is the Manhattan distance, the
stricter of the usual two. Fill cells and the spares with their ties are not
counted as the level's cells, but antenna diodes and the design's own tie
cells are. The clusters start from a checkerboard grid: rows 135 um apart,
points 270 um apart within a row, and every other row shifted by 135 um, so
every cell lies within 135 um of a grid point. Each point is moved to the
nearest free row space outside macros and blockages, and a point with none
within 135 um (over a partition or an SRAM) is skipped. A cell that no point
reaches then gets a cluster of its own, and a cluster whose cells all lie
within reach of others is dropped. The 15 um between the grid and the rule
leave room for a cluster's cells to spread about its point. Coverage is
planned with a reach 10 um short of the rule in the partition and 5 um short
at the top (``SPARE_SPREAD``), whose small clusters lie within 3 um of
their points, so that its clusters of the smallest mix stay within 2%.

The mix is a head of this list: a scan register with reset
(``sg13g2_sdfrbpq_1``, the flop that the scan swap uses), ``nand2_1``,
``nor2_1``, ``inv_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``buf_2``, the
same gates once more, then a second register. A cluster takes the head whose
share of the level's standard-cell area, ties included, comes nearest 1.5%,
and at least the first six kinds while the share stays within 2%. Where
coverage needs more clusters than that allows, the mix shrinks, down to four
kinds, rather than the coverage. That happens at the top, whose cells lie in
bands of 140 um (south) and 15 um (north) and in the center column, so that
coverage alone needs 65 to 75 clusters.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - ``d2d_stripe``
     - ``d2d_rx``
   * - standard cells, area
     - 40,389, 891,206 um2
     - 25,590, 439,943 um2
   * - grid points, without room, pruned, added
     - 55, 19, 12, 48
     - 226, 138, 23, 9
   * - clusters
     - 72
     - 74
   * - cells in a cluster
     - register, 2 NAND2, 2 NOR2, 2 inverters, 2 AOI21, OAI21, MUX2,
       buffer, 1 tie-high and 3 tie-low
     - register, NAND2, NOR2, inverter, AOI21, OAI21, 1 tie-high and
       1 tie-low
   * - spare area, share
     - 13,456 um2, 1.51%
     - 8,593 um2, 1.95%
   * - farthest cell from its nearest cluster
     - 141.9 um
     - 143.3 um
   * - farthest spare from its cluster's center
     - 224.0 um
     - 32.1 um
   * - router markers and antenna violations after routing
     - 0
     - 0

The figures come from the ECO stage's reports of the release 1.5 layout
(commit d62a1ab). Gaps as wide as a register (16.8 um) are rare in the partition's
logic, so a few registers sit far from the rest of their cluster. Every other
cell keeps its place, orientation and signal connections, which the stage
checks. The sign-off runs of release 1.5 judge both levels with their spares,
DRC and LVS included (release 1.5 run record).

Every input is tied through the cluster's own tie cells, with at most 8 inputs
on a tie, the Liberty fanout limit. The register's ``RESET_B`` is tied high
and its ``CLK``, ``D``, ``SCD`` and ``SCE`` low, and the gates' inputs take
whichever tie has room. Outputs are left open. The gates, the ties and the tie
nets are ``dont_touch``, so that later repair neither resizes nor removes
them. The registers are not, because the tree builder stops on a
``dont_touch`` register.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - object
     - name
     - example
   * - cluster
     - ``spare_<column>_<row>``, the grid index in steps of 135 um from the
       core's lower left corner; an added cluster takes the nearest free index
     - ``spare_7_5``
   * - spare cell
     - ``spare_<column>_<row>_<kind><n>``, with kind ``dff``, ``nand``,
       ``nor``, ``inv``, ``aoi``, ``oai``, ``mux`` or ``buf``
     - ``spare_7_5_nand1``
   * - tie cell
     - ``spare_<column>_<row>_tiehi<n>``, ``spare_<column>_<row>_tielo<n>``
     - ``spare_7_5_tielo2``
   * - tie net
     - ``spare_<column>_<row>_hi<n>``, ``spare_<column>_<row>_lo<n>``
     - ``spare_7_5_lo0``

``scripts/check_spares.py LEVEL.def CELLS.lef [MACROS.lef ...]`` checks a
level's DEF against these rules: reach, a share of 1 to 2%, no spare output on
a net with other pins, and every spare input on a spare tie of the right
level. ``make spare-check`` runs it on both final DEFs, and ``make
spare-selftest`` sees it fail on three bad copies of the top's final DEF and on
a missing file. With ``spare_9_1`` removed it reports 562 cells out of reach,
the farthest at 261.0 um.

A metal-only fix starts from the final database and keeps every cell, fillers
included, where it is. With incremental global routing started, the fix
clears ``dont_touch`` on the spares it takes and on their tie nets, moves
their inputs from the tie nets to its own nets and connects their outputs.
It then destroys the wires of every net whose pins changed, ends the global
route and runs the detailed router. A tie left without loads stays in place,
since removing it would change the base layers. The result goes back to the
stock flow as ``6_1_fill.odb`` of a new ``FLOW_VARIANT``, whose report and GDS
steps then run. A register taken for a fix needs
``clk_core`` from a nearby leaf net of the tree, within that net's fanout
limit, and the core reset on ``RESET_B``. For example, a missing term of a
state bit can be built from ``spare_7_5_nand0`` and ``spare_7_5_inv0`` next
to the register whose next state it feeds. Once spares are used,
``check_spares.py`` reports them as driving, so it serves the release that
inserts them and not the fix.
