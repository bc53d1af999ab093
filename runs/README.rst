Runs
====

One row for each run that decided something. The mutation checks have a
record of their own (`mutants <2026-12-24-mutants.rst>`_), and so has the
testbench's run time (`run time <2026-12-25-bench-time.rst>`_). Slack is at
the slow corner unless the stage says otherwise; placement figures use ideal
clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `first synthesis <2026-12-23-first-synthesis.rst>`_
     - 89759b2+
     - d2d_stripe
     - synthesis
     - -0.26 (unsized)
     - -2.33
     - not timed
     - n/a
     - n/a
     - 630,396
   * - `first synthesis <2026-12-23-first-synthesis.rst>`_
     - 89759b2+
     - d2d_rx
     - synthesis
     - -1.19 (unsized)
     - not read
     - not timed
     - n/a
     - n/a
     - 230,719
   * - `first placement <2026-12-23-first-placement.rst>`_
     - 2749dd4
     - d2d_stripe
     - placement
     - +0.133
     - 0
     - not timed
     - not routed
     - not routed
     - 1,090,592 with SRAMs
   * - `first placement <2026-12-23-first-placement.rst>`_
     - 2749dd4
     - d2d_rx
     - placement
     - +0.394
     - 0
     - not timed
     - not routed
     - not routed
     - not read
   * - `partition through routing <2026-12-24-partition-route.rst>`_
     - 437a27a
     - d2d_stripe
     - GDS
     - +0.100
     - 0
     - +0.067 (fast)
     - 1,539 at global route, cleared
     - 0
     - 858,765 (1,142,164 with SRAMs)
   * - `top global route <2026-12-24-top-global-route.rst>`_
     - 437a27a
     - d2d_rx
     - clock tree; global route failed
     - +0.292 (clock tree)
     - 0
     - +0.102 (fast, clock tree)
     - 50,933
     - not routed
     - not read
   * - `top routed, flat timing <2026-12-24-top-route-and-flat.rst>`_
     - fd1aec6
     - d2d_rx
     - GDS
     - +0.528 (flat: -0.448)
     - 0 (flat: not summed here)
     - +0.059 (fast; flat -0.118 shift)
     - 137 at global route, cleared
     - 0
     - 340,004
   * - `partition sign-off <2026-12-24-partition-signoff.rst>`_
     - aface2e
     - d2d_stripe
     - whole sign-off run, FAIL (20 passed)
     - +0.0004
     - 0
     - +0.053
     - n/a
     - 0 (DRC and LVS passed)
     - 858,760
   * - `top sign-off checks <2026-12-24-top-signoff-checks.rst>`_
     - fd1aec6+
     - d2d_rx
     - sign-off checks without DRC, LVS, simulation
     - +0.069
     - 0
     - +0.048
     - n/a
     - not run (DRC)
     - 340,000
   * - `partition signed off <2026-12-24-partition-signoff-pass.rst>`_
     - e55435b
     - d2d_stripe
     - whole sign-off run, SIGNOFF PASS (28 passed)
     - +0.067
     - 0
     - +0.023 (shift, fast)
     - n/a
     - 0 (DRC and LVS passed)
     - 867,055
   * - `top boundary clocking <2026-12-24-top-boundary-clocking.rst>`_
     - 60bb9b1
     - d2d_rx
     - GDS, flat timing, clock report (13 trials)
     - +0.660 (flat: -0.007)
     - 0 (flat: -0.007)
     - +0.111 (fast; flat -0.033)
     - 1,526 over adjusted capacity, all with free tracks; cleared
     - 0
     - 359,102
   * - `top sign-off <2026-12-24-top-signoff.rst>`_
     - 60bb9b1
     - d2d_rx
     - whole sign-off run, FAIL (28 passed; drc, electrical)
     - +0.603
     - 0
     - +0.045 (fast)
     - n/a
     - 1 (NW.b1, listed as a fault of the command)
     - 359,102
   * - `layout closure <2026-12-24-closure-layout.rst>`_
     - 55afb82
     - both
     - GDS, flat timing, clock report (trials 15 to 21)
     - flat +0.065
     - 0
     - flat +0.015 (fast)
     - trials 16 and 17 failed global route; kept layout routed
     - 0
     - 357,680 (top)
   * - `partition sign-off with budgets <2026-12-24-partition-signoff-budgets.rst>`_
     - 2640159
     - d2d_stripe
     - whole sign-off run, SIGNOFF PASS (28 passed)
     - +0.110
     - 0
     - +0.045
     - n/a
     - 0 (DRC and LVS passed)
     - 874,575
   * - `own checks on bad inputs <2026-12-24-own-checks-fail.rst>`_
     - 182c4b0
     - both
     - flat timing, scan shift, reset and antenna checks on planted faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top sign-off, budgeted layout <2026-12-24-top-signoff-open.rst>`_
     - 2640159
     - d2d_rx
     - whole sign-off run, OPEN (29 passed; electrical listed)
     - +0.194
     - 0
     - +0.081 (shift, fast)
     - n/a
     - 0 (DRC and LVS passed)
     - 357,680
   * - `layout of the changed RTL <2026-12-24-changed-rtl-layout.rst>`_
     - 02a1756
     - both
     - GDS, flat timing (FAIL), clock report (PASS)
     - flat +0.171
     - 0
     - flat -0.047 (shift, fast)
     - routed
     - 0 router violations
     - 357,274 (top)
   * - `post-route ECO <2026-12-24-route-eco.rst>`_
     - 2ff01b6
     - d2d_rx
     - ECO on a copy of the routed top of 02a1756, and trials at 0.5 and 1.0 ns
     - +0.311 (ECO session)
     - 0
     - +0.078 (fast)
     - n/a
     - 0 router markers
     - not read
   * - `flat closure of the changed RTL <2026-12-24-flat-closure-changed-rtl.rst>`_
     - 0b5121f
     - both
     - GDS with the post-route ECO, flat timing (PASS), clock report (PASS)
     - flat +0.216
     - 0
     - flat +0.014 (fast)
     - routed
     - 0 router markers
     - 360,832 (top)
   * - `sign-off from a clean checkout <2026-12-24-clean-signoff.rst>`_
     - 0b5121f
     - d2d_stripe
     - whole sign-off, SIGNOFF PASS (28 checks)
     - +0.120
     - 0
     - +0.028 (fast, shift)
     - routed
     - DRC clean
     - 876,185
   * - `sign-off from a clean checkout <2026-12-24-clean-signoff.rst>`_
     - 0b5121f
     - d2d_rx
     - whole sign-off, SIGNOFF PASS (30 checks)
     - +0.416
     - 0
     - +0.093 (fast)
     - routed
     - DRC clean
     - 360,832
   * - `release 1.0 on a new machine <2026-12-25-release.rst>`_
     - 5026dbe
     - d2d_stripe
     - make signoff from a fresh clone, SIGNOFF PASS (29 checks); release run SIGNOFF PASS
     - +0.120
     - 0
     - +0.028 (fast, shift)
     - routed
     - DRC clean
     - 876,185
   * - `release 1.0 on a new machine <2026-12-25-release.rst>`_
     - 5026dbe
     - d2d_rx
     - make signoff from a fresh clone, SIGNOFF PASS (31 checks), flat timing and own checks PASS; release run SIGNOFF PASS
     - +0.416; flat +0.216
     - 0
     - +0.093 (fast); flat +0.014
     - routed
     - DRC clean
     - 360,832
   * - `release 1.0.1 from a clean checkout <2026-12-25-release-1.0.1.rst>`_
     - 9edfe67
     - d2d_stripe
     - make signoff from a fresh clone, SIGNOFF PASS (29 checks), mutants 30 of 30
     - +0.120
     - 0
     - +0.028 (fast, shift)
     - routed
     - DRC clean
     - 876,185
   * - `release 1.0.1 from a clean checkout <2026-12-25-release-1.0.1.rst>`_
     - 9edfe67
     - d2d_rx
     - make signoff from a fresh clone, SIGNOFF PASS (31 checks), mutants 27 of 30, flat timing and own checks PASS
     - +0.416; flat +0.216
     - 0
     - +0.093 (fast); flat +0.014
     - routed
     - DRC clean
     - 360,832
   * - `spare cells on the 1.0.1 layouts <2026-12-25-spare-cells.rst>`_
     - 0bcbaa2
     - d2d_stripe
     - 70 spare clusters inserted on the routed copy, routed and filled; sign-off checks of layout and timing PASS
     - +0.117
     - 0
     - +0.028
     - routed
     - DRC clean (router)
     - 876,185 + 13,082 spares
   * - `spare cells on the 1.0.1 layouts <2026-12-25-spare-cells.rst>`_
     - 0bcbaa2
     - d2d_rx
     - 73 spare clusters inserted on the routed copy, routed and filled; sign-off checks of layout and timing PASS
     - +0.414
     - 0
     - +0.093
     - routed
     - DRC clean (router)
     - 360,832 + 7,152 spares
   * - `release 1.1 ECO <2026-12-25-release-1.1-eco.rst>`_
     - 92531f6
     - d2d_stripe
     - functional ECO on the release 1.0 layout with spare cells; SIGNOFF PASS (29 checks), [frozen] 0 changes outside the patch
     - +0.111
     - 0
     - +0.033
     - routed
     - clean
     - 889,740
   * - `release 1.1 ECO <2026-12-25-release-1.1-eco.rst>`_
     - c7c9776
     - d2d_rx
     - functional ECO on the release 1.0 layout with spare cells; SIGNOFF PASS (31 checks), [frozen] 0 changes outside the patch
     - +0.205
     - 0
     - +0.097
     - routed
     - clean
     - 373,402
   * - `release 1.2 <2026-12-26-release-1.2.rst>`_
     - 01683c1
     - d2d_stripe
     - new layout of the mended RTL with spare cells; ``make signoff`` in a fresh clone, SIGNOFF PASS (28 checks)
     - +0.129
     - 0
     - +0.047
     - routed
     - clean
     - 893,567
   * - `release 1.2 <2026-12-26-release-1.2.rst>`_
     - 01683c1
     - d2d_rx
     - new layout of the mended RTL with spare cells; same run, SIGNOFF OPEN (29 checks passed, mutation bar open); flat timing +0.045 / +0.024 ns
     - +0.227
     - 0
     - +0.108
     - routed
     - clean
     - 379,627
   * - `release 1.2 <2026-12-26-release-1.2.rst>`_
     - 738514c
     - d2d_rx
     - first layouts of the mended RTL in the working build: global route overflow (GRT-0232) at the ISP pin row, then trials of the top's clock taps, budgets and spares
     - see record
     - n/a
     - see record
     - GRT-0232 first
     - n/a
     - n/a
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - 79dd5f8
     - d2d_rx
     - first layout of the mended RTL in the working build: route gate passed on the flow's own extraction (+0.113 ns); sign-off slack check -0.279 ns and flat timing -0.398 ns on one register read path
     - -0.279
     - -0.279
     - +0.101
     - routed
     - clean
     - n/a
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - a291ddc
     - d2d_rx
     - the post-route ECO repairs setup on OpenRCX's extraction: -0.279 to +0.313 ns there; flat timing +0.097 / +0.012 ns
     - +0.313
     - 0
     - +0.097
     - routed
     - clean
     - n/a
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - 8095b4f
     - d2d_stripe
     - the kit's cut resistances in the flow's estimates and extraction, working build: flow +0.179 ns against sign-off +0.134 ns (before: +0.174 against +0.045)
     - +0.134
     - 0
     - +0.039
     - routed
     - clean
     - n/a
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - 8095b4f
     - d2d_rx
     - same trial: sign-off +0.287 ns, the ECO's extraction +0.286 ns; flat timing +0.111 / +0.019 ns
     - +0.287
     - 0
     - +0.056
     - routed
     - clean
     - n/a
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - c5d23c0
     - d2d_stripe
     - ``make signoff`` in a fresh clone, stopped after the partition's electrical check failed: 3 pins over the 0.75 ns slew limit (worst 0.763 ns); the partition then got the post-route ECO
     - +0.134
     - 0
     - +0.039
     - routed
     - clean
     - n/a
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - f741517
     - d2d_stripe
     - layout with both mends, the kit's cut resistances and the post-route ECO; ``make signoff`` in a fresh clone, SIGNOFF PASS (28 checks)
     - +0.134
     - 0
     - +0.039
     - routed
     - clean
     - 887,381
   * - `release 1.3 <2026-12-26-release-1.3.rst>`_
     - f741517
     - d2d_rx
     - same run, SIGNOFF OPEN (29 checks passed, mutation bar open, 24 of 30); flat timing +0.111 / +0.019 ns
     - +0.287
     - 0
     - +0.056
     - routed
     - clean
     - 380,915
   * - `release 1.4 <2026-12-27-release-1.4.rst>`_
     - 92d79f9
     - d2d_stripe
     - first layout of the line-number checks; sign-off ``--only``: electrical failed, ``scan_in[7]`` met a scan flop with no buffer after the post-route ECO's setup repair
     - +0.249
     - 0
     - +0.015
     - routed
     - clean
     - n/a
   * - `release 1.4 <2026-12-27-release-1.4.rst>`_
     - d5b77f3
     - d2d_rx
     - layout of the final rule; sign-off ``--only`` passed, but the clock report failed (core skew 0.720 ns) and flat timing missed hold (-0.038 ns func, -0.103 ns shift, slow corner)
     - +0.149
     - 0
     - +0.057
     - routed
     - clean
     - 413,524
   * - `release 1.4 <2026-12-27-release-1.4.rst>`_
     - 6d628a3
     - d2d_rx
     - kept numbers from the status registers and the ISP registers 0.08 ns past the partitions' latest; clock report passed (0.526 ns), flat timing +0.015 / +0.063 ns
     - +0.256
     - 0
     - +0.100
     - routed
     - clean
     - 402,909
   * - `release 1.4 <2026-12-27-release-1.4.rst>`_
     - 01adbe9
     - d2d_stripe
     - ``make signoff`` in a fresh clone, SIGNOFF PASS (28 checks); final DEFs equal to the byte to those of 6d628a3's working build
     - +0.062
     - 0
     - +0.102
     - routed
     - clean
     - 896,234
   * - `release 1.4 <2026-12-27-release-1.4.rst>`_
     - 01adbe9
     - d2d_rx
     - same run, SIGNOFF OPEN (29 checks passed, mutation bar open, 24 of 30; 25 of 30 with ``early_lost_line`` at e4388d4); flat timing +0.015 / +0.063 ns
     - +0.256
     - 0
     - +0.100
     - routed
     - clean
     - 402,909
   * - `release 1.5 <2026-12-27-release-1.5.rst>`_
     - 0f095d9
     - d2d_rx
     - second form of the places rule, 6 threads; the core reset's recovery at the ISP registers missed before the post-route ECO (-0.448 ns), and the ECO's buffers through the crowded band made it -1.949 ns
     - -1.949
     - n/a
     - +0.111
     - 3,005 tracks after the power recovery
     - n/a
     - n/a
   * - `release 1.5 <2026-12-27-release-1.5.rst>`_
     - be29a28
     - d2d_rx
     - reset release on a multicycle of 2 to the stripe pipes; func +0.350 ns, shift -0.114 ns (reset port to the ISP pixel registers, one-period bound)
     - +0.350
     - 0
     - +0.121
     - routed
     - clean
     - n/a
   * - `release 1.5 <2026-12-27-release-1.5.rst>`_
     - 6a812dc
     - d2d_rx
     - first two pipe stages' pixel and CRC registers without reset, ECO hold threshold 0.05 ns; shift +1.101 ns; top sign-off ``--only slack,electrical,sdc,exceptions`` passed (on 1f0bf1d's layout, +0.305 / +0.109 ns); hold cells 3.31%
     - +0.405
     - 0
     - +0.124
     - routed
     - clean
     - 450,111
   * - `release 1.5 <2026-12-27-release-1.5.rst>`_
     - d62a1ab
     - d2d_stripe
     - ``make signoff`` in a fresh clone, SIGNOFF PASS (28 checks)
     - +0.091
     - 0
     - +0.098
     - routed
     - clean
     - 904,852
   * - `release 1.5 <2026-12-27-release-1.5.rst>`_
     - d62a1ab
     - d2d_rx
     - same run, SIGNOFF OPEN (29 checks passed, mutation bar open, 25 of 30); flat timing +0.167 / +0.063 ns; clock report failed on the top's hold cells (3.31%)
     - +0.388
     - 0
     - +0.124
     - routed
     - clean
     - 450,111
