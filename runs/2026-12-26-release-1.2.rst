Release 1.2: four RTL mends and a new layout
============================================

Release 1.2 lays the design out again from sources that hold release 1.1's
two RTL changes and four new mends. The realignment controller's time-out now
counts through drops by the number rules, and a lag needs the stripes behind
to hold the lines that they lack. The forwarded clock monitor counts edges in
a two-bit Gray code. The APB bridge's payload no longer takes the APB reset.
A functional ECO would have had to add registers (the monitor's second bit)
and so touch the scan chains and clock trees of both levels, so the layout is
new. The ECO scripts and patches of release 1.1 stay in ``eco/`` and run at
commit 5afa178.

Each mend and its test
----------------------

Every new test fails on the sources before its mend and passes after it, in
Verilator, and the bench runs also in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - test
     - before the mend
     - after
   * - ``stale_lines`` (6 idle words between lines) and ``stale_packed``
       (back to back), stripe 3's headers of lines 103 to 108 at +500
     - ``FAIL at cycle 10617: stripe 3 with 6 wrong headers: line 109 left
       stripe 0 intact 0 times, expected once``; DROP_FULL 10 in stripes 0 to
       2, LINES_RELEASED 0 where 8 are expected
     - lines 109 to 116 leave once each on all four stripes, DROP_FULL 0
   * - ``header_ahead``, stripe 0's header of line 302 carries 305
     - ``FAIL at cycle 8505: 6 lines released, expected 9``; DROP_FULL 1 in
       partition 0
     - 9 lines leave, DROP_FULL 0, LINES_MISMATCH 4
   * - ``make clock-monitor-test``, 2,000,000 core cycles per case, forwarded
       edges at the core's edge with up to 20 ps of jitter, and real stops
     - 5 of 6 cases fail, for example ``FAIL edge, jitter 20: 1 stop(s)
       reported with the clock running``; 10 false stops at +-20 ps and 14 at
       +-5 ps
     - 6 of 6 pass
   * - the ``header, lagging`` run with every group on the core's edge and
       20 ps of jitter (``+fwd_step_ns=0 +fwd_jitter_ps=20``)
     - partition 0 CLOCK_STOPS reads 1, lines lost, 19 FAIL lines
     - passes
   * - ``make apb-reset-test``, APB reset alone from 5 ns before to 2 ns
       after the core's payload edge, payload wires at 0.5 and 2.0 ns, five
       writes
     - 6 of 29 reset times fail in each write, for example ``TRAIN_CFG ...
       neither old nor as sent: top 0x008 0x22220000 (was 0x10001006)``, in
       both simulators
     - 29 of 29 land as sent or not at all in each write, both simulators
   * - the route gate on copies of real reports
     - a hold slack of -0.012 ns and 3 router markers fail it unless
       signoff/pending lists them
     - the clean layout passes, 20 items

The old ``drop_full`` test had reached DROP_FULL through the realignment fault,
so it now checks that the same input fills no buffer, and ``buffer_full``
reaches DROP_FULL with legal input (group 0's lead grows by 210 cycles a
frame until its line finds no SRAM free). It fails on a line buffer whose
full check is cut and on a model whose count is off by one.

The back-to-back frame of ``stale_packed`` lands the time-out one cycle after
a line completes, which the model cannot place to the cycle. The test checks
every line at the pins and every counter but LINES_MISMATCH, LINES_TIMEOUT
and DROP_RELEASE against the model, prints what it leaves uncompared, and
checks that those three add up.

The layout
----------

The first run of the new sources failed global routing at the top
(GRT-0232). The overflow lay along the north pin row beside the center
column, where the ISP outputs leave. The hold repair at global route had found
354 endpoints short of its 0.1 ns margin, led by the ISP outputs at -0.13 ns,
and put its cells between the ISP registers and their pins. The ISP outputs'
hold counts from the register nearest the mean arrival over all registers,
most of which are inside the partitions, while the ISP registers hung on the
top's main tap, 0.1 ns ahead of the partitions' latest registers and spread
over 0.35 ns by the tap's tree. The runs below, in the working build at 8
threads, each changed one thing against the one before. Hold cells are the
layout's own count in the top's final report.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - change
     - top hold cells
     - result
   * - none
     - n/a
     - global route fails (GRT-0232)
   * - ISP registers delayed on their leaf nets to the top's mean arrival
       (slow corner)
     - 2.75%
     - routes; 320 hold cells on the first stripe stage's inputs, 174 on ISP
       outputs
   * - ISP registers to the partitions' latest registers (slow)
     - 2.45%
     - 128 hold cells on ISP outputs
   * - the same at both corners
     - 2.07%
     - no ISP output among the worst; 297 on the first stage
   * - first stripe stage 0.3 ns ahead of the partitions' latest registers
     - 2.32%
     - first stage clear; 123 on ISP outputs again
   * - ISP registers 0.1 ns past at both corners
     - 1.93%
     - route gate passes
   * - spare cells placed by the main flow, partition rebuilt with them
     - 1.25%
     - flat timing: ``trn_check`` into partition 0 takes 4.711 ns of its
       4.0 ns budget; clock report: core skew 0.939 ns (limit 0.7)
   * - partition core inputs bounded to 4.5 ns in the top's layout
     - n/a
     - the spare step stops: 75 clusters of the smallest mix over 2%
   * - top spares planned 5 um short of the reach
     - 1.23%
     - budgets met (3.463 ns); core skew 0.885 ns
   * - ISP registers 0.15 ns past at the slow corner only
     - 1.23% (1.33% in the clock report)
     - core skew 0.646 ns; flat timing, the clock report and every own check
       pass

The first stage's registers take only the partitions' ``out_*`` and drive the
center column with almost 5 ns of setup, so their own 0.3 ns advance costs no
path. The ISP registers matched at both corners came out 0.885 ns from the
earliest SRAM clock at the slow corner, because the delay buffers grow more
from the fast corner to the slow one than the tree's wires do. Matched at the
slow corner alone, 0.15 ns past, the ISP outputs took no hold cell.

The partition's timing view holds only its own part of an input path, so the
top's setup check passed ``trn_check`` into partition 0 with 2.25 ns of slack
while flat timing read 4.711 ns of the 4.0 ns that the partition's budget
leaves outside it. Its wire from the sequencer ran through nine small
inverters. The top's layout now bounds every core input of the partitions to
4.5 ns from the launching register's clock in the functional mode (a bound
of the layout alone, in ``flow/scripts/modes.tcl``), and flat timing read
3.463 ns.

The top's spare clusters hold six cells, which lie within 3 um of their
points. Planned with 10 um of spread, 75 clusters of the smallest mix took
over 2% of the top's cell area and stopped the stage. With 5 um, 71 clusters
took 1.87% and every cell lay within 147.8 um of one.

Every change to the top left the partition's final DEF, netlist and views equal
to the byte, and the partition's whole sign-off run in the working build
passed every check but the record (16 of 18 figures within 2% of the old
ones), before the record was renewed.

A first whole sign-off of the top in a fresh clone of commit d36f680 found
18 pins over the slew limit, all on the ``scan_mode`` tree (worst
``rebuffer6665/A`` at 1.146 ns against 0.75 ns, at the slow corner in both
modes). The router's timer, which the post-route ECO stage uses, leaves the
nets that case analysis holds constant out of its slew and load reports and
out of its repair, while the sign-off command's timer judges them: with
``scan_mode`` held the stage read 0.599 ns at worst, with it free the same
1.146 ns as the sign-off command. The stage now reads and repairs slew and
load with ``scan_mode`` free (commit 738514c), and the sign-off command's
electrical check passed on the result in the working build (19 of 19).

Mutation check at the top
-------------------------

The top's draw of 30 now holds two new survivors beside the four of release
1.0.1, and the CI run of commit d36f680 and the whole run in its fresh clone
both gave 24 of 30 (80%, bar 85%) with no mutant proved equivalent. Every
proof log of the top's survivors is empty: the command stops each proof at
20 s of CPU (``prlimit --cpu=20`` in the logged command), and none finishes
at the top's size. At release 1.0.1 the same kind of proof settled mutants
24 and 26 in 3 to 40 s.

- Survivor 8 inverts ``state[0]`` in the realignment controller's decode
  that feeds ``line_snap``, so the snapshot is taken in SETTLE instead of
  FLUSH, and in the first round of a time-out's drops not at all. The wait
  for the status can then end before the drop shows, and the next round
  starts a few cycles earlier. The rounds still drop, stripe by stripe,
  exactly the lines counted at the time-out (``flush_left``), so the lines
  that leave and every counter stay the same.
- Survivor 19 takes the reset off the clock monitor's Gray count in the
  forwarded domain. The count only matters through the core-side change of
  code, and after a core reset that core side starts from its own reset.
  Only with the forwarded clock stopped across a core reset does the count's
  old value show as one move, which moves the stop from 16 to at most 19
  cycles after the reset ends. The first access after a core reset reaches a
  partition register later than that (the bridge's core-in-reset flag alone
  holds the APB side for three APB cycles, nine core cycles), and the same
  reset clears the interrupt enables, so no pin shows the difference.
- Survivors 10, 16, 24 and 26 are those of release 1.0.1, whose reasons the
  mutation record gives.

These are reasons, not proofs. The design and the draw stay as they are, and
the row ``d2d_rx:mutants:all`` in signoff/pending keeps the miss, with a
reason that starts with ``tool:`` since the command's own way to settle such
mutants does not finish at this size.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
01683c1, with an empty build folder and an empty HOME, passed as a whole in
148 minutes. Its final DEFs are equal to the byte to the working build's, so the
own checks' figures of both are the same.

.. code-block:: text

   SIGNOFF PASS d2d_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 2025 s
   figures: ... power_mw=54.005 ... setup_slack_ns=0.12884 hold_slack_ns=0.046977 ...
   OPEN  mutants      1 of 2 items passed, 2214 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5827 s
   SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=249.49 ... setup_slack_ns=0.22692 hold_slack_ns=0.10815 ...
   Flat timing: PASS
   core skew over both levels, SRAM clocks included: 0.646 ns (11183 sinks, limit 0.70)
   d2d_rx            475       5042.2     379626.9   1.33%
   Clock report: PASS
   scan shift: 40 passed, 0 failed
   reset check: pass
   SRAM wells: pass

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.2
   * - partition setup / hold, sign-off
     - +0.120 / +0.028 ns
     - +0.129 / +0.047 ns
   * - top setup / hold, sign-off
     - +0.416 / +0.093 ns
     - +0.227 / +0.108 ns
   * - flat setup / hold
     - +0.216 / +0.014 ns
     - +0.045 / +0.024 ns
   * - core skew slow / fast
     - 0.514 / 0.332 ns
     - 0.646 / 0.264 ns
   * - hold cells partition / top
     - 0.98% / 1.76%
     - 0.53% / 1.33%
   * - mutants partition / top (all)
     - 30 of 30 / 27 of 30
     - 29 of 30 / 24 of 30
   * - IR drop partition / top
     - 0.10% / 0.47%
     - 0.12% / 0.30%
   * - power partition / top
     - 52.4 / 242.0 mW
     - 54.0 / 249.5 mW

CI (``.ci/run``) passed 19 of 19 steps in a fresh clone of commit 01683c1
with an empty HOME, in 41 minutes beside the sign-off. Its first run, on
commit d36f680 before the pending row, failed the top's mutation check with
the same 24 of 30 and passed the other 18 steps.

In the same checkout, pulled to commit cf80c99 (the record and the pending
row's text committed, no design or layout input changed), ``make handoff``
wrote the 26 views and its check passed, and the partition's release run
passed in 17 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Not run: ``make antenna-strict`` on the new layouts, and the top's release
run, which cannot pass while signoff/pending holds a row.
