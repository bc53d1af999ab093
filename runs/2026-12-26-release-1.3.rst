Release 1.3: two RTL mends, and the flow's via resistance
=========================================================

Release 1.3 lays the design out again with two RTL mends. The realignment
controller judges stripes 1 to 3 lines apart by the advance of their newest
complete lines, d + count i - count j, and takes only an advance of 3 or more as a
wrong number. Release 1.2 had taken a stripe that held fewer lines than it was
behind as proof that the line ahead was wrongly numbered, which dropped
correct lines after a header that was too low and after lines lost by a group
that ran more than a line time ahead. The datapath reset's forwarded half now
holds the request for two more of its own edges before it returns it as the
acknowledge. Before, a forwarded clock that stopped, gave two edges and paused
let the core half leave the clear before the deskew FIFOs' write pointers were
cleared, and a line was written from words that arrived before the stop.

Both mends add or change registers, so the layout is new rather than a
functional ECO. The first layout of the mended RTL showed that the flow's own
extraction read vias at a tenth of the kit's resistance, which the flow now
corrects.

Each mend and its test
----------------------

Every new test fails on the RTL of commit a594341 and passes on the mended RTL
(commit 1bfa813), in Verilator at the regular runs' seed.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - test
     - before the mend
     - after
   * - ``header_behind``, stripe 1's header of line 322 carries 320 on every
       lane, groups a few tens of cycles apart
     - ``8 lines released, expected 9``, ``line 323 left stripe 0 intact 0
       times``, LINES_MISMATCH 6, LINES_TIMEOUT 2 (21 errors)
     - 9 lines leave (320, 321, 323 to 329), LINES_MISMATCH 4, LINES_TIMEOUT 0,
       DROP_FULL 0
   * - ``skew_header``, groups 1 to 3 about 342, 384 and 426 cycles after
       group 0; a first frame with no fault, then group 0's headers of 444 and
       445 split 12 against 12
     - the clean frame passes; in the second only 440 to 443 leave,
       LINES_RELEASED 18 where 26 are expected, LINES_MISMATCH 8,
       LINES_TIMEOUT 30 (48 errors)
     - the 12 other lines leave, DROP_HEADER 2 on stripe 0 only,
       LINES_MISMATCH 6, LINES_TIMEOUT 0, DROP_FULL 0
   * - ``stop_blip``, four trials, one a group: the forwarded clock stops
       inside a line for 20 to 60 core cycles, gives exactly two rising
       edges, pauses for 4 to 12 cycles and runs on
     - seed 1: ``ISP error at cycle 3684: line released that the model did
       not release``, CRC_BAD 0 reads 1, FLUSHES of group 0 reads 1, ``line
       406 left stripe 0 intact 0 times`` (40 errors); 16 of 16 seeds fail
       in Verilator and in the four-state simulator
     - 16 of 16 seeds pass in both simulators; CLOCK_STOPS and DROP_PARTIAL
       1 for each trial, 8 lines leave

``header_ahead`` (a header 3 ahead) passes before and after: its advance is
3 + 1 - 1 = 3 under the new rule. The reference model applies the new rule,
and its check for a line that completes next to a decision now considers both
stripes of a pair and the line whose last words are still arriving.
``stop_blip`` needs no change of the model. Its checks were seen to fail on
three bad inputs in scratch copies of the bench: three edges instead of two, a
pause of 20 to 24 cycles (a second stop) and no stop at all.

The layout
----------

The first layout of the mended RTL (working build, 8 threads) passed the route
gate: setup +0.113 ns and hold +0.047 ns at the top in the flow's final,
extracted timing. Flat timing then failed at -0.398 ns, and the sign-off
command's slack check of the top at -0.279 ns, on one register read path:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.27942 ns (at least 0),
     u_reg_bank.addr_q[3]$_DFFE_PP0P_/Q to u_reg_bank.bridge_rdata[0]$_DFFE_PP0P_/D

The path's cells were 5 to 14% slower at sign-off than in the flow's report,
more on the cells that drive long wires. The platform's RC file sets every via
to 2 ohm, a tenth of the 20 ohm that the kit's technology LEF gives, and the
value stays in the database, where the router's extraction reads it. The
sign-off command's extraction sets the LEF's values, and so does OpenRCX,
which the top's post-route ECO runs from a DEF: that stage's report read the
same -0.279 ns, but the stage repaired only slew and load.

Two changes followed. The post-route ECO now repairs setup (to 0.3 ns) and
hold on its extraction, runs another round while a slack is negative and fails
on a negative slack after the repair (commit a291ddc). The flow sources
``flow/scripts/layer_rc.tcl`` at every stage, which puts the LEF's cut
resistances back after the platform's settings, so that estimates at global
route and the flow's extraction see them too (commit 8095b4f, merged in
3755337). Figures in the working build, sign-off command ``--only
parasitics,slack`` at each level and the project's flat timing:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (ns)
     - first layout
     - with the ECO's setup repair
     - with the kit's cut resistances as well
   * - partition setup, flow / sign-off
     - +0.174 / +0.045
     - same
     - +0.179 / +0.134
   * - partition hold, sign-off
     - +0.045
     - same
     - +0.039
   * - top setup, flow / ECO's extraction / sign-off
     - +0.113 / -0.279 / -0.279
     - +0.313 after the ECO
     - +0.449 / +0.286 / +0.287
   * - top hold, sign-off
     - +0.101
     - n/a
     - +0.056
   * - flat setup / hold
     - -0.398 / +0.011
     - +0.097 / +0.012
     - +0.111 / +0.019

The ECO's round on the first layout added 19 cells and resized 24. With the
kit's cut resistances the flow's own repairs left +0.081 ns for the ECO, which
took it to +0.286 ns. A self-test case now runs the ECO with 1.2 ns of setup
uncertainty on ``clk_core`` and no round, and it fails with ``FAIL setup
slack -0.919 ns after the repair``.

The first whole sign-off of that layout, in a fresh clone of commit c5d23c0,
failed the partition's electrical check and was stopped:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 166 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst _32178_/B1 0.7628 ns (at most 0.75),
             u_datapath.u_line_buffer.sram_data[2][17]$_DFF_P_/SCD 0.7612 ns (at most 0.75)

Its other checks that had ended by then passed, bench, coverage, LVS and
slack among them. The partition had no post-route ECO, so its slew was last
repaired on the flow's estimates. It now runs the top's post-route ECO (two
rounds at most, setup margin 0.1 ns, commit f741517): one buffer, worst slew
0.762 to 0.586 ns on OpenRCX's extraction, and the sign-off command's
electrical, parasitics and slack checks passed (19 of 19, setup +0.134 ns,
hold +0.039 ns). The top laid out again over the new views gave the same ECO
figures, route gate and scan chain ends.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
f741517, with an empty build folder and an empty HOME, passed as a whole in
169 minutes. Its final DEFs are equal to the byte to the working build's.

.. code-block:: text

   SIGNOFF PASS d2d_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 2532 s
   figures: ... power_mw=54.251 ... setup_slack_ns=0.13361 hold_slack_ns=0.038594 ...
   OPEN  mutants      1 of 2 items passed, 2672 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 6317 s
   figures: ... power_mw=253.85 ... setup_slack_ns=0.28677 hold_slack_ns=0.056413 ...
   SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   Flat timing: PASS
   Clock report: PASS
   scan shift: 40 passed, 0 failed
   reset check: pass
   SRAM wells: pass

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (01683c1)
     - release 1.3 (f741517)
   * - partition setup / hold, sign-off
     - +0.129 / +0.047 ns
     - +0.134 / +0.039 ns
   * - top setup / hold, sign-off
     - +0.227 / +0.108 ns
     - +0.287 / +0.056 ns
   * - flat setup / hold
     - +0.045 / +0.024 ns
     - +0.111 / +0.019 ns
   * - least budget margin
     - 0.009 ns
     - 0.003 ns (an input, hold side, fast, shift)
   * - core skew slow / fast, insertion
     - 0.646 / 0.264 ns, 2.825 ns
     - 0.520 / 0.220 ns, 2.518 ns
   * - forwarded skew slow / fast
     - 0.411 / 0.186 ns
     - 0.399 / 0.174 ns
   * - hold cells, partition / top
     - 0.53% / 1.33%
     - 0.75% / 1.41%
   * - IR drop, partition / top
     - 0.12% / 0.30%
     - 0.10% / 0.61%
   * - power, partition / top
     - 54.0 / 249.5 mW
     - 54.3 / 253.9 mW
   * - mutants, partition (all, control) / top (all, control)
     - 29 of 30, 19 of 20 / 24 of 30, 20 of 20
     - 29 of 30, 19 of 20 / 24 of 30, 20 of 20
   * - testbench runs at the partition / top sign-off
     - 111 s / n/a
     - 136 s / 148 s (goal 40 s)

The top's mutation check drew the same 30 mutants as at release 1.2, and the
same six survived (8, 10, 16, 19, 24 and 30, with 26 proved equivalent), in
the whole run, in the CI run and in a run of the check alone. Every proof log
of the survivors is empty, and each proof's logged command holds
``prlimit --cpu=20``. The row ``d2d_rx:mutants:all`` in signoff/pending keeps
the miss with a reason that starts with ``tool:``, its figures now from these
runs; the design and the draw are unchanged.

CI (``.ci/run`` in a fresh clone of f741517, empty HOME) passed 19 of 19
steps in 51 minutes beside the sign-off. ``make antenna-strict`` on the
working build, whose final DEFs are the fresh clone's, found 0 markers at
both levels. ``make handoff`` in the fresh clone wrote the 26 views and its
check passed. The partition's release run in the same checkout, pulled to
commit 90cb3c5 (no design or layout input changed), passed in 19 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Commit 4492530 then changed the post-route ECO's comment and hold repair
target (the flow's HOLD_SLACK_MARGIN in place of the setup margin; no hold
repair ran in any layout of this release), the partition views' branch for
unrouted levels and a comment in ``flow/layout.mk``. Both levels rebuilt from
it in the working build gave final DEFs equal to the byte to the signed-off
clone's, and ``make eco-selftest`` passed.

Not run or not checked
----------------------

- The top's release run, which cannot pass while the pending row stands.
- The model's check for a line completing next to the realignment time-out
  still sees only lines whose words have all been decoded, about 8 cycles
  ahead rather than its 24-cycle margin.
- The new tests ran at the regular runs' seed, and ``stop_blip`` at 16 seeds
  in both simulators. In ``stop_blip`` the model takes the clear to last 12
  core cycles from the first edge, while with a pause it lasts about 2 cycles
  plus the pause plus 10; its margin covers the trials, whose start codes lie
  far from the restart.
- The ISP checker's branch for a line released while no line is expected
  cannot be reached, because an earlier test catches the same case, so such
  a line logs an error every cycle; the verdict is still right.
