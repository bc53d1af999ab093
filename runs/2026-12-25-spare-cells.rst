Spare cells on the 1.0.1 layouts
================================

Release 1.1 puts clusters of spare cells into both routed levels in the same
ECO as its functional patch (doc/integration.rst, Spare cells). This run
tried the insertion alone on copies of the routed 1.0.1 databases, before
the patch exists, to see that the spares reach every cell, route clean and
leave the layout as it was.

The databases were copied from the release build into ``build/rel101`` and
``make spare-test SPARE_BASE=build/rel101 THREADS=4`` ran at commit 0bcbaa2.
For each level it read the database, removed the fillers, started the
incremental global route, sourced ``flow/scripts/spare_cells.tcl``, ended the
global route, ran the detailed router and the flow's marker mending, filled
and wrote the DEF, which ``scripts/check_spares.py`` then read.

.. code-block:: text

   d2d_stripe  clusters 70, spare cells 1120, 1120 outputs and 1960 inputs checked
               standard cells 39089, 876184.6 um2; spares 13081.8 um2, 1.49%
               farthest cell u_lane_repair.lane_word\[219\]$_DFF_PP0_, 143.2 um from spare_7_5
               cells moved, changed or removed 0 of 39093
               router markers 0, antenna violations 0, antenna rounds 0
   d2d_rx      clusters 73, spare cells 438, 438 outputs and 730 inputs checked
               standard cells 20121, 360831.5 um2; spares 7152.4 um2, 1.98%
               farthest cell fanout8153, 139.0 um from spare_21_1
               cells moved, changed or removed 0 of 20126
               router markers 0, antenna violations 0, antenna rounds 0

The script took 0.6 s at the partition and 0.4 s at the top, and each whole
run 5.2 s and 3.1 s. The detailed router began with 427 violations at the
partition and cleared them in its own passes.

The sign-off command then ran on both DEFs with spares, with the release's
configuration pointed at them (structure, equiv, placement, grid,
constrained, clocks, slack, electrical, routing and antenna). Every one of
these passed at both levels. The tied registers count as neither
unconstrained endpoints nor registers without a clock, and no spare shows as
a constant output or an unread input. The partition's timed endpoints stay
at 66,244 and the top's at 27,009.

.. list-table::
   :header-rows: 1

   * - figure
     - d2d_stripe 1.0.1
     - with spares
     - d2d_rx 1.0.1
     - with spares
   * - setup slack (ns)
     - +0.120
     - +0.117
     - +0.416
     - +0.414
   * - hold slack (ns)
     - +0.028
     - +0.028
     - +0.093
     - +0.093
   * - wire length (mm)
     - 2,037
     - 2,050
     - 2,308
     - 2,311

``make spare-selftest`` saw the check fail on three bad copies of the top's
DEF and on a missing one:

.. code-block:: text

   FAIL 625 cells lie over 150 um from the nearest cluster, the farthest rebuffer1141 at 263.2 um from the nearest cluster (spare_34_0)
   FAIL spare output spare_0_10_nand0/Y is on net _00001_ with 4 other pins (u_reg_bank.min_width\[1\]$_DFFE_PP1P_/Q first)
   FAIL spare input spare_0_10_nand0/A is on no net
   FAIL can't check .../selftest/absent.def: Failure("can't read .../selftest/absent.def: [Errno 2] No such file or directory: ...")

The first copy lacks ``spare_33_1``, the cluster that alone reaches most
cells of the top. The kit's DRC and LVS decks, IR drop and the bench on the
final netlist were not run on these layouts, and the ECO stage's own timing
repair was not part of the run.
