Mutation checks
===============

The sign-off command's mutation check draws 30 mutants over all modules (26
must be caught) and 20 in control logic (14 must be caught).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
   * - first bench (commit c6c62ef)
     - d2d_rx
     - 20 of 30
     - 17 of 20
   * - better tests (commit 3389fd5)
     - d2d_rx
     - 26 of 30 (24 caught, 2 hung)
     - 18 of 20
   * - better tests (commit 3389fd5)
     - d2d_stripe
     - 24 of 30
     - passed
   * - LOST_HI and holding-flag checks (next commit)
     - d2d_stripe
     - 26 of 30
     - 18 of 20

The first run's survivors were answered with tests written from the interface
description: a lane slip in every group with recovery, REPAIR refusal and
COUNT_CLEAR in every group, eye logs whose rise taps reach 8 to 15, header
votes of 13 against 11 split between the lane halves and 12 against 12, a
clear of every top counter by a write, repair maps with only lane B valid,
and a core reset in scan mode that must clear every domain (a new run,
``scan_reset``).

Still surviving at the top: an ALIGN_RESTART seen one cycle late (one extra
word per lane inside a cut-off line, which the model cannot time without
ambiguity), the training window's busy flag (the sequencer never starts a
window while one runs), the repair stage's valid flags without reset (written
by the first forwarded edge in reset while the FIFOs are cleared), and bit 12
of a CRC counter (4,096 bad lines). At the partition's own draw six survived
at first; checks of LOST_HI against writes to other registers and of the
aligner's holding flag while a lane is late then caught two. Still surviving
there: two in the PRBS error count, the eye log's reset, the forwarded clock
mux's select, and in control logic the FIFO's full-flag clear and the PRBS
check enable. Both levels meet the bar exactly, so one lost catch fails it.

The eleven runs take 32 to 51 s of CPU in all, depending on the machine's
load; the note that runs over 40 s slow the mutation check applies.

A verdict that changed between machines
---------------------------------------

A clean ``make signoff`` of commit e480833 on a second machine failed the
top's mutation check at 25 of 30, where the release record of the same
commit has 26 of 30. The two runs drew the same mutants. The second machine
listed 24 (the latency monitor's ``running`` flag stuck at 0) and 26 (a FIFO
write-code synchronizer's second stage without reset) among its survivors.
On this machine neither counts: 24 is set aside or proved equivalent, 26 is
proved equivalent, and both are replaced by further draws (30 survives, 31 is
caught).

Both verdicts rest on property checks that the sign-off command runs on each
surviving mutant, each under a limit of 54 s of CPU time, and the command
states that a mutant still undecided after about a minute, or whose analysis
does not finish on a large design, stays a survivor. The times that those
checks took here, from their logs:

.. list-table::
   :header-rows: 1

   * - run
     - 24, plain
     - 24, strict
     - 26, plain
     - 26, strict
     - verdicts
   * - whole sign-off, release 1.0 record
     - 3.5 s, proved
     - no result, log ends at 40.9 s
     - 20.2 s, proved
     - 13.8 s, proved
     - 24 set aside, 26 equivalent
   * - release run, release 1.0 record
     - 3.4 s, proved
     - 35.5 s, proved
     - 15.1 s, proved
     - 11.4 s, proved
     - 24 and 26 equivalent
   * - ``--only mutants`` of e480833, 8 cores held busy beside it
     - 3.9 s, proved
     - no result, log ends at 42.2 s
     - 18.7 s, proved
     - 13.5 s, proved
     - 24 set aside, 26 equivalent

Holding 8 of the 15 cores busy did not change a verdict (26 of 30, the same
four survivors), since the limit counts CPU time, not wall time. The checks
of both mutants take from a quarter to the whole of their limit here, and
mutant 24's verdict already changes between runs on this machine. The
second machine's cores are slower (its top DRC, whose longest deck runs on
one core, took 13,348 s against about 5,900 s here), so the same checks take
about 2.3 times as long there, and both mutants ended as survivors, which is
what checks that did not finish in time give. Its logs are not here, so which
limit each check ran into there is not shown. Either way the catch that
release 1.0 rested on was a proof that finishes in time on one machine and
not on another, at exactly the bar.

The answer is a margin made of simulation catches, which do not depend on
the machine. The tests below catch every survivor that the pins can reach,
so that a proof that fails to finish costs one catch, not the bar.

Survivors answered for release 1.0.1
------------------------------------

Every survivor of both levels' draws was taken up again, with a test from
the interface description where the pins can reach the mutant and with the
reason where they cannot. The mutants were run one by one in the sign-off
command's mutated netlist of the unchanged RTL, with the new testbench.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - result
   * - top 9
     - ``restart`` seen one cycle late by one lane's word valid
     - caught by the new ``scan_restart`` test in the ``scan_reset`` run: in
       scan mode a write lands on a cycle the testbench chooses, so
       ALIGN_RESTART is written inside a line in six trials a cycle apart,
       and every logical lane must be missing at the line time-out (``read
       00000c1c: 00007fff, expected 0000ffff``)
   * - partition 2
     - the eye log's rise tap without reset
     - caught in ``train_repair``: after the training a core reset, then
       every EYE register against its reset value (``read 0000151c:
       0000000f, expected 00000000``)
   * - partition 6
     - the first mismatch bit inverted in the PRBS error sum
     - caught in ``train_repair``: PRBS_ERRORS after the reset (``read
       000008a0: 000000ff, expected 00000000``)
   * - partition 26 and 107
     - the PRBS count enable inverted
     - caught in ``train_repair``: PRBS_ERRORS of every lane position,
       saturated by the mission traffic (``expected 000000ff``)
   * - top 10
     - the training window's ``busy`` never set
     - not reachable: ``trn_check`` comes only from the sequencer, which
       starts the next window only after all four groups have shown
       ``trn_done``, and a partition clears ``busy`` in the cycle it raises
       ``trn_done``. No pin or register starts a window, a stopped clock only
       delays ``trn_done``, and TRAIN_START during training is ignored.
   * - top 16
     - the repair stage's lane valid flags without reset
     - not reachable: their input is 0 throughout a reset, so the first
       forwarded edge in reset loads 0. The forwarded reset releases two
       forwarded edges after the core reset, with the FIFO's write side held
       in reset for those edges, and a stale flag can only write the reset
       value into the first FIFO word, which the first real write replaces.
   * - top 24
     - the latency monitor's ``running`` flag stuck at 0
     - not reachable: every first beat at the ISP pins follows its own
       release by exactly 7 cycles with no other release or line start
       between, so both counts of LATENCY read 7 either way. LATENCY is
       compared with the model in every status check.
   * - top 26
     - a FIFO write-code synchronizer's second stage without reset
     - not reachable: the first stage is held at the first code by the same
       core reset, and the first ``clk_core`` edge in reset loads it into the
       second. The core reset releases two ``clk_core`` edges after the pin
       rises, and the aligner and read pointer that use the code stay in
       reset until then.
   * - top 30
     - bit 12 of CRC_BAD_1 stuck at 0 in the adder
     - a long counter: the first difference comes at the 4,097th bad line,
       about 1.05 million core cycles, and a write or a reset clears the
       counter, so no short run reaches it
   * - partition 100 (control; 101 in the draw of release 1.0.1)
     - the FIFO's full flag never cleared on a datapath reset request
     - not reached: within the interface a word never arrives while 16 are
       unread (a locked lane delivers one word every 6 cycles, a held start
       code is flushed after 87 cycles, before the 16th word at edge 96). Only
       a stopped ``clk_core`` with the forwarded clocks running fills a FIFO,
       and the interface defines no datapath behaviour for that.
   * - partition 1 and 29
     - proved equivalent by the sign-off command
     - the stuck bit of 1 feeds only a sign test, which reads the top bit
       alone; for 29, whenever history bits 7 to 1 are zero, bits 6 to 0 are
       zero too or bit 0 is a mismatch itself, so the window fails in the
       same cycle either way

At the partition every drawn mutant but 100 is now caught or proved, so the
draw of all modules can reach 30 of 30 with both proofs and 28 of 30 without
them. At the top five of the first 30 draws cannot be seen from the pins (10,
16, 24, 26 and 30). With 9 caught the top reaches 26 of 30 from simulation
alone, which is the bar, and 27 of 30 where the proofs of 24 and 26 finish
and their places go to further draws. The asked margin of 28 of 30 at the top
is not reachable with this draw without a test that sees an unreachable
mutant, and stays open.
