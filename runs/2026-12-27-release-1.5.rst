Release 1.5: realignment by places
==================================

Release 1.5 lays the design out again with one RTL mend of the realignment
controller. Release 1.4 checked each line number against the lines around it on
its own stripe, but it still took a number as true where no line of that stripe
backed it. A line that had been its stripe's only line for 48 cycles (a frame's
last line, or a line whose next line was lost) was trusted whatever it carried,
and a line lost while the stripe held a complete line left no mark. After a
wrong header at a frame's end on a group that runs late, or a wrong header next
to a lost line, a line left on the ISP outputs with one stripe's pixels from
another sensor line, and every CRC check passed on it. A lost line also always
stood in for the kept number plus one, so a late group that lost the first line
of a frame whose numbers start again ran out the time-out.

The mend follows each stripe's place in the stream of lines. A lost line
(``lb_lost``, which the partition now also pulses for a line dropped at
DROP_FULL) is placed behind the lines the stripe held when it was lost, and once
those are given up the stripe has a lost place, which another stripe at the same
place fills with its line as a lag. A line that is not in sequence with a
backed kept number, and a line that no line of its own stripe checks, is open
and is decided by the other three stripes at its place, once its own next
header has come or its run has ended. A line is released only when all four
stripes are at one place and carry one number. The interface description
(Realignment) holds the rule and the specification (Top operation) explains it.

Each input and its test
-----------------------

Each input has a test in the regular runs. All fail on the RTL of commit 7bfcc9a
(release 1.4) at the pins or in the counters and pass on the mended RTL, through
their own checks of the rows that leave and the counters.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - test
     - release 1.4
     - release 1.5
   * - ``realign_late_frame_end``: group 1 59 words late, its copy of a frame's
       last line 626 carries 627; then 70 words late, 749 carries 751
     - a row with stripe 1's pixels of 626 beside the others' 627, and 628
       missing, 16 of 18 lines, LINES_MISMATCH 8; with 751, 750 lost as well
     - 17 lines, only 626 (749) missing, LINES_MISMATCH 4, no time-out
   * - ``realign_wrong_then_lost``: line 910 carries 911 on group 0 and 911 has
       no majority
     - stripe 0's pixels of 910 left beside the others' 911
     - 910 and 911 missing, 8 lines, LINES_MISMATCH 7
   * - ``realign_lost_then_wrong``: group 2 18 words ahead, 733 has no majority
       and 734 carries 733
     - stripe 2's pixels of 734 left beside the others' 733
     - 733 and 734 missing, 8 lines, LINES_MISMATCH 7
   * - ``realign_late_frame_start``: a group 58, 67 or 57 words late loses the
       first line of a frame whose numbers start again, of the first frame
       after a reset, and of a frame starting again at 0
     - 263, 412, or 1 and 2 lost as well, LINES_TIMEOUT 6, 6 and 9
     - only the lost line missing, LINES_MISMATCH 3, no time-out
   * - ``realign_early_lost_before_restart``: group 1 57 words ahead loses line 4
       of a frame before one that starts again
     - 5, 285 and 286 lost as well, LINES_MISMATCH 9, LINES_TIMEOUT 6
     - only 4 missing, 17 lines, LINES_MISMATCH 3

Further tests
-------------

Working the rule through other cases gave three more regular tests, each failing
on an earlier form of the mend: ``realign_start_pair`` (two wrong numbers with
one offset at a frame's first lines confirm each other; a mixed row left until
a line out of sequence with a backed number went to the vote even when
confirmed), ``realign_vanished_line`` (a line whose start code never arrives
cost every later row of the run until an outvoted line one ahead of the others
left its kept number unbacked) and ``realign_fault_sweep`` (seeded cases of one
or two faults on one group, early or late by up to 88 words, at frame edges,
with numbers that go on or start again and 0 to 100 idle words between frames).
Seeds 2 to 61 of the sweep passed on the final RTL with the model; seed 2 had
lost a good first line of a frame and run out the time-out when a line out of
sequence was contradicted by its own wrong next header, which is why such a line
with a backed number now goes to the vote, and the vote waits for the line's own
next header or run end.

The reference model follows the rule. Existing tests whose fixed expectations
the rule changes: ``drop_full`` (the group whose numbers are 500 ahead loses its
lines by the number rules, LINES_MISMATCH 32 and no time-out, where release 1.4
had 8 and 24), ``lane_stop`` (3 lines rather than 6) and ``stale_packed`` (113 to
116 rather than 109 to 116); ``reset_dp`` keeps 5 lines. A line that vanishes
without ``lb_lost`` now costs the line after it as well, and at a frame's end or
under datapath clears two lines apart more, up to a time-out. ``drop_full``,
``stale_lines``, ``realign_vanished_line``, ``lane_stop``, ``reset_dp``,
``lagging``, ``early_lost_line`` and ``skew_frame_start`` let the model leave the
split of drops between the counters open, where it cannot order a decision
against a header or the time-out; the tests' own checks of rows and counters
stand. The regular runs are 12 lines, the sign-off limit.

Layout
------

The top's synthesized netlist grew from 14,261 to 16,796 cells. The trials below were judged after the post-route ECO in
the working build, at 8 threads unless noted, the partition unchanged after
the first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - first form of the mend, 6 threads
     - setup +0.425 ns, hold met; the top's hold cells 4.15%
   * - later forms, 6 and 8 threads
     - the core reset's recovery at the ISP registers missed by up to 0.45 ns
       before the ECO, and the ECO's 350 buffers on that net through the crowded
       band made it -1.95, -1.14 and -0.59 ns; the controller's lag-drop path
       missed by 0.12 ns
   * - multicycle of 2 on the reset release to the stripe pipes, with two
       assertions on the pipes' idle inputs, and the vote mask moved behind the
       register
     - func +0.350 ns; shift -0.114 ns from the reset port to the ISP pixel
       registers, since the shift mode bounds the reset port to one period
   * - shift bound of two periods for the pipes
     - refused by the sign-off constraint check (at most 6.666 ns); withdrawn
   * - the first two pipe stages' pixel and CRC registers without reset, the ECO
       repairing hold under 0.05 ns at the top
     - func +0.405 ns, hold +0.124 ns, shift +1.101 ns; the top's hold cells
       3.31%
   * - partition with release 1.4's line buffer (scratch)
     - the top's hold cells 3.46%: the partition's change is not their cause

The hold repair at global routing met 227 endpoints with hold violations
(worst -0.255 ns, total -23.8 ns) where release 1.4 met 100 (-0.059 ns, -0.6 ns),
most on the paths from the partitions' outputs into the first stripe stage's
registers and on scan hops into them, which sit on the side taps below the
partitions. The share stays in signoff/pending with its figure.

Sign-off
--------

``make signoff`` ran in a fresh clone with an empty build folder and an empty
HOME, with ``SIGNOFF_FLAGS=--record``. The clone built both levels to GDS at
commit f02ddc6 and was then moved to d62a1ab, which changes only the testbench,
its run list, documents and records; make reported every layout stage's inputs
unchanged, and the final DEFs are equal to the byte to those of the working
build. The run took 103 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``d2d_stripe``
     - SIGNOFF PASS, 28 checks; setup +0.091 ns, hold +0.098 ns; mutants 29 of
       30 and 19 of 20; coverage 99.50% / 99.07%; IR 0.10%; 54.2 mW; DRC 32 min
   * - ``d2d_rx``
     - SIGNOFF OPEN, 29 passed; setup +0.388 ns, hold +0.124 ns; DRC clean in
       62 min, LVS clean; coverage 99.10% / 98.17%; IR 0.56%; 253.1 mW;
       mutants 25 of 30 (bar 26, survivors 10, 16, 19, 24 and 30 of release
       1.2) and 18 of 20 (control survivors 91 and 105, in the new logic)
   * - flat timing
     - PASS: func +0.167 / +0.063 ns, shift +0.850 / +0.063 ns (setup slow,
       hold fast), every partition budget met, least margin 0.024 ns
   * - clock report
     - FAIL: core skew 0.488 ns, insertion 2.662 ns, forwarded skew 0.416 ns
       met; hold cells 0.99% (partition) and 3.31% (top, limit 2.0%)
   * - scan shift, reset check, SRAM wells, spare cells
     - PASS (40 chains; 1,176 top output samples known; 0 well markers;
       1.51% and 1.95%)

From the run's log::

  SIGNOFF PASS d2d_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  Flat timing: PASS
    FAIL d2d_rx hold cells 3.31% of cell area, limit 2.0%
  Clock report: FAIL

CI (``.ci/run`` in a fresh clone of d62a1ab with an empty HOME) passed 19 of 19
steps in 55 minutes beside the sign-off run. The tests ``realign_restart_place``
and ``realign_first_line_lost``, added after the run (commit 7c59a29), catch
the two control survivors, each checked against its mutant applied by hand to
a copy of the RTL. The second showed that the reference model kept only 15 of
the 23 bits of an early decision, so it took any early decision that opens a
lost place as doubtful; the model keeps all 23 since, and the test runs
without the model's allowance (``make rtl-test`` and ``make four-state-test``
13 of 13). The other eight allowances are still needed.

What was not run or stays open
------------------------------

The top's release run, the partition's release run, ``make handoff`` and
``make antenna-strict`` were not run on this layout. The hold-cell share of the
top (3.31%, limit 2.0%) and the top's mutation bar stay in signoff/pending. The
model's allowance in the tests listed above is sticky for the rest of a run
line, so the model compares LINES_MISMATCH, LINES_TIMEOUT and DROP_RELEASE in
the later tests of those lines (such as ``buffer_full``, ``late_first_line``,
``header_behind`` and ``skew_header``) no more; those tests' own checks stand.
Where no backed number is kept, in the first lines after a reset or a time-out,
two consecutive wrong numbers with one offset look like a group that holds one
line more than the others, and the second leaves beside the others' line of its
number (found by reasoning, not run).
