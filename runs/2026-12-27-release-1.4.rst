Release 1.4: realignment by each line's neighbours
==================================================

Release 1.4 lays the design out again with one RTL mend of the realignment
controller. Up to release 1.3 it judged the four stripes from each one's oldest
line number and its count of complete lines. After a header whose number was 1
or 2 too high on one stripe, or 3 too high on a group that ran more than a line
time behind, it took the difference as a lag: the other stripes dropped
correct lines, and the mislabelled line then left on the ISP outputs beside
the others' line of that number, where each stripe's own CRC check passed. With
only those two figures a wrong number and a group ahead that lost lines look
the same at one decision, so no rule on them could tell the cases apart.

The mend checks each line number against the lines around it on its own
stripe. Each partition shows whether its oldest line starts a run of lines
that arrive back to back (``lb_run_start``), whether its next line carries the
oldest's number plus one (``lb_next_valid``, ``lb_next_follows``), and when it
loses the line it is writing (``lb_lost``). The top keeps, for each stripe,
the number of the last trusted line it gave up, releases or compares a line
only once it is in sequence with that number, confirmed by its next line, ends
a run, or starts a run and agrees with the other three, drops contradicted
lines, and drops on the other stripes at once any line that a stripe will
never show. The specification (Top operation) and the interface description
(Realignment) give the rule with worked cases.

Each input and its test
-----------------------

The three inputs of the fault each have a test. All three fail on the RTL of
commit e6d05ec (release 1.3) and pass on the mended RTL, in Verilator at the
regular runs' seed, through their own checks of the rows that leave and the
counters as well as the reference model.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - test
     - release 1.3
     - release 1.4
   * - ``header_two_high``: stripe 0's header of line 912 carries 914
     - rows ``910 911 -1 915 ... 919``, where row -1 left with lines 912 914
       914 914; LINES_MISMATCH 8, 7 lines intact
     - 9 lines leave (910, 911, 913 to 919), every stripe's own line,
       LINES_MISMATCH 4, LINES_TIMEOUT 0
   * - ``header_one_high``: stripe 2's header of line 354 carries 355
     - rows ``352 353 -1 356 ... 361``, row -1 with lines 355 355 354 355
     - 9 lines leave, LINES_MISMATCH 4, LINES_TIMEOUT 0
   * - ``skew_three_high``: group 1 432 cycles late, its header of line 23
       carries 26
     - rows ``21 22 -1 27 28 29 30``, row -1 with lines 26 23 26 26,
       LINES_MISMATCH 12
     - 9 lines leave, LINES_MISMATCH 4, LINES_TIMEOUT 0

The line format now says that lines of a frame carry consecutive numbers, so
the vote arithmetic part of the ``header`` run, whose lines alternate 0x155
and 0x2AA, sends each line as a run of its own.

Review of the rule
------------------

The first form of the rule (commit ad7a929) waited about 14 cycles for the
next line's header before it trusted a line that was not in sequence. A review
of the plan from the requirements and the documents alone (Design review,
rows L1 to L6) worked single faults at every position of a frame against
groups early, in step and late, and found three cases in which the 540-cycle
time-out ran out during that wait and correct lines were lost. The rule
gained the stand-in lines and the time-out's wait (commit 21f5b46), and each
case got a test that fails on the RTL of 74cef7d and passes after:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - test
     - commit 74cef7d
     - after
   * - ``late_lost_line``: a group 330 to 450 cycles late loses a line to a
       header without a majority; a group in step loses two
     - two more lines lost, LINES_TIMEOUT 10; the pair in step leaves the
       right rows but reads LINES_TIMEOUT 6 and LINES_MISMATCH 0
     - only the lost lines are missing, LINES_TIMEOUT 0
   * - ``late_first_line``: a frame whose numbers start again at 0, a group
       late, its copy of line 0 carrying 7
     - line 1, or lines 1 and 2, lost as well, LINES_TIMEOUT 6 or 9
     - only line 0 lost
   * - ``skew_frame_start``: no fault, one group 526 to 535 cycles late
     - the first two lines of every frame lost, LINES_TIMEOUT 14
     - every line leaves

The reference model was brought to each form of the rule from the documents.
`make rtl-test` and `make four-state-test` pass 13 of 13 runs on the final
RTL (working build of commit e7224d5).

The layout
----------

The partition's new outputs are registers beside the others of the line
buffer, and its synthesis first missed the clock by an estimated 0.86 ns on the
path from ``lb_drop`` through the queue's new order into the next-line
comparison. The comparison of each pair of SRAMs' line numbers now runs from
the registers alone, with and without a take, and the take only selects;
synthesis then estimated 0.12 ns to spare (commit dce29eb).

Three layouts in the working build (8 threads) led to the one signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - RTL of ad7a929 and its mends
     - RTL of 21f5b46 (d5b77f3)
     - RTL of eb7a4ae, ISP margin 0.08 ns (6d628a3)
   * - partition setup / hold, sign-off (``--only``)
     - +0.249 / +0.015 ns
     - +0.062 / +0.102 ns
     - same partition
   * - partition electrical
     - fail: ``scan_in[7]`` meets a scan flop with no buffer
     - pass
     - pass
   * - top setup / hold, sign-off (``--only``)
     - not run
     - +0.149 / +0.057 ns
     - +0.256 / +0.100 ns
   * - top tap tree: levels, skew, slew at a register
     - not read
     - 6, 285 ps, 140 ps
     - 8, 201 ps, 84 ps
   * - core skew slow / fast
     - not run
     - 0.720 / 0.234 ns (limit 0.70)
     - 0.526 / 0.237 ns
   * - hold cells, partition / top
     - not run
     - 0.72% / 1.96%
     - 0.72% / 1.54%
   * - flat setup / hold, slow func
     - not run
     - +0.024 / -0.038 ns
     - +0.015 / +0.253 ns
   * - flat hold, slow shift / fast
     - not run
     - -0.103 / +0.009 ns
     - +0.202 / +0.063 ns

The partition's post-route ECO, which repairs setup in the functional mode,
had taken out the buffer of the scan input ``scan_in[7]`` and the hold buffer
behind it, since that mode leaves the scan ports without checks, and the
sign-off command's electrical check failed on the pin. The ECO now marks
buffers and delay cells on port nets do-not-touch while it repairs setup
(commit eee8682).

The layout of d5b77f3 failed the clock report and flat timing. The
partition's tree came out 0.17 ns deeper than release 1.3's (latency 1.40 to
1.80 ns inside against 1.30 to 1.69, 12 levels against 10), and the top's ISP
registers, which follow the partitions' latest registers, came 0.23 ns past
them after routing, 0.72 ns from the earliest SRAM clock. At the top, 188 more
registers in the south center left the tree builder with 6 levels and leaves
of 140 ps slew, and the register bank's first scan flops and the APB bridge
clocked up to 0.6 ns after the die's mean arrival, so the scan and APB inputs
missed hold in flat timing (``scan_in[36]`` to ``u_reg_bank.bridge_rdata[12]``,
-0.103 ns at the slow corner in shift mode). Two changes followed: the
controller takes the oldest numbers for its kept numbers from the status
registers rather than from 80 copies of them (commit eb7a4ae), and the ISP
registers aim 0.08 ns past the partitions' latest registers instead of 0.15
(commit 5c6bc00). The top's tree then had 8 levels and 84 ps of slew at its
leaves.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
01adbe9, with an empty build folder and an empty HOME, passed as a whole in
182 minutes. Its final DEFs are equal to the byte to the working
build's of commit 6d628a3.

.. code-block:: text

   SIGNOFF PASS d2d_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 2674 s
   figures: ... power_mw=54.012 ... setup_slack_ns=0.062427 hold_slack_ns=0.10197 ...
   OPEN  mutants      1 of 2 items passed, 3066 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
           note: survivor 2 (all): rtl/top/d2d_realign.sv:200: u_realign.others_same_d[2] stuck at 1
   PASS  drc          3 of 3 items passed, 6762 s
   figures: ... power_mw=253.3 ... setup_slack_ns=0.25642 hold_slack_ns=0.10015 ...
   SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   Flat timing: PASS
   Clock report: PASS
   scan shift: 40 passed, 0 failed
   reset check: pass
   SRAM wells: pass

Five of the top's survivors are those of releases 1.2 and 1.3 (10, 16, 19,
24, 30). Survivor 2 is new, in the controller's new logic, where release 1.3
had survivor 8 in the controller's flush snapshot. It holds stripe 2's
run-start agreement at 1, which changes the stand-in line only when stripe 3's
oldest line differs from stripe 2's kept number plus one. The test
``early_lost_line`` (commit e4388d4) makes it differ: a group 330 to 450 cycles
early loses a line while stripe 2's copy of the same line carries a wrong
number. It fails at seeds 1 to 11 with the mutant applied to a scratch copy of
the RTL (rows ``189 190 194 ... 198`` where ``189 190 192 ... 198`` are due,
LINES_MISMATCH 11 against 3) and passes without it, and a run of the mutation
check alone then caught 25 of 30:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2725 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (f741517)
     - release 1.4 (01adbe9)
   * - partition setup / hold, sign-off
     - +0.134 / +0.039 ns
     - +0.062 / +0.102 ns
   * - top setup / hold, sign-off
     - +0.287 / +0.056 ns
     - +0.256 / +0.100 ns
   * - flat setup / hold
     - +0.111 / +0.019 ns
     - +0.015 / +0.063 ns
   * - least budget margin
     - 0.003 ns
     - 0.014 ns (an input, hold side, fast, shift)
   * - core skew slow / fast, insertion
     - 0.520 / 0.220 ns, 2.518 ns
     - 0.526 / 0.237 ns, 2.651 ns
   * - forwarded skew slow / fast
     - 0.399 / 0.174 ns
     - 0.402 / 0.186 ns
   * - hold cells, partition / top
     - 0.75% / 1.41%
     - 0.72% / 1.54%
   * - cells after synthesis, partition / top
     - 28,233 / 13,177
     - 28,519 / 14,261
   * - power, partition / top
     - 54.3 / 253.9 mW
     - 54.0 / 253.3 mW
   * - IR drop, partition / top
     - 0.10% / 0.61%
     - 0.14% / 0.40%
   * - top mutants (all)
     - 24 of 30
     - 24 of 30; 25 of 30 with ``early_lost_line``

Flat setup fell to +0.015 ns, on the recovery check from the core reset
synchronizer to the ISP registers, which now sit 0.07 ns earlier. It is
positive in every mode and corner, but it is the thinnest margin of the
release.

A bench run after the sign-off
------------------------------

While the tests' counter checks were being shared (commit 6105c6d), a first
form of that change added four register reads to ``header_one_high``, which
runs just before ``skew_frame_start`` in the same line. With its start moved
so, ``skew_frame_start`` (stripe 0, 534 cycles late) lost the first two lines
of each frame:

.. code-block:: text

   FAIL at cycle 51138: late group at a new frame start: rows left 429 430 431 432 433 434 435 436 2 3 4 5 6 7 8 9,
     expected 427 428 429 430 431 432 433 434 435 436 0 1 2 3 4 5 6 7 8 9
   FAIL at cycle 51214: late group at a new frame start: LINES_TIMEOUT is 12, expected 0

The time-out waits for a next header only once the top sees all four stripes
hold a line, a few cycles after the late group's line completes, so at a
lateness this close to 540 cycles the phase decides. The committed form keeps
the run's timing as signed off, and the README lists the case.

Not run
-------

The top's release run (it cannot pass while the mutation row is open), the
partition's release run, ``make handoff`` and ``make antenna-strict`` on this
layout. CI ran at 01adbe9, before the commits that add ``early_lost_line`` and
change documents and records.
