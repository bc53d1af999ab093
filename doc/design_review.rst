Design review
=============

The plan was reviewed against the requirements before design work started. The
reviewers worked concrete cases through it and reported only faults they could
show, each with its failing case. The plan was fixed as below, and the
specification describes the fixed design. A covering test marked "planned" has
not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - Group 2 repairs around failed physical lane 5, but the sensor keeps sending
       logical lane i on physical lane i. Logical lane 5 then carries column 6,
       logical lane 23 lands on the idle spare and never shows a start code, and no
       line completes in any stripe.
     - The repair maps are readable over APB, and the sequencer holds every
       datapath reset until software confirms that the sensor uses the same maps.
       The integration notes give the sequence.
     - Testbench run with two failed lanes per group, the sensor model applying
       the maps read back over APB, full lines and CRC checked: bench run ``train_repair``
   * - R2
     - serious
     - At depth 12 a binary-reflected Gray pointer wraps from 23 to 0 with three
       bits changing (011100 to 000000). A synchronizer can capture 001000, which
       reads as 15, and the read side pops unwritten words. Depth 20 fails the
       same way.
     - Pointers count over 2 x depth codes taken symmetrically from the middle of
       a reflected Gray code, one bit changing per step for any even depth. An
       assertion checks that a synchronized pointer moves by at most one code.
     - FIFO unit test at depths 4, 6, 12, 16 and 20 with random clock phases over
       many wraps, with an ideal and a randomly resolving synchronizer, and the assertion in every run: ``make fifo-test``.
       In the bench, the assertion across slow phase slips (``drift``) and forwarded clock stops (``clock_stop``)
   * - R3
     - moderate
     - A sustained workload gives 4,032 / 270 = 14.9 pixels a cycle, so a goal of
       16 measured that way fails. One idle word per line would also drop the
       frame rate to 179.7 frame/s.
     - The goal counts from the first to the last pixel of each released line.
       The sustained rate is reported beside it. Lines of a frame arrive back to
       back.
     - Bench run ``workload``: 16.00 pixels a cycle within a line, 14.93 sustained
   * - R4
     - serious
     - A group soft reset in mid-traffic clears only the forwarded half of a FIFO.
       The read side keeps pointer 11 against a write pointer of 0, sees 21 words
       in a 16-word FIFO, and the lane stays broken until a core reset. The same
       reset also wipes the sweep logs and the word alignment.
     - A datapath reset clears the repair stage, both FIFO halves, the aligner,
       the assembler and a partial line in both domains, and is released only
       after the forwarded half acknowledges. PRBS checkers, eye logs and word
       aligners are outside it.
     - Bench run ``reset_dp`` (ten datapath resets at different cycles, in
       mid-line, traffic checked after each) and ``retrain``; clears at random
       cycles in the FIFO unit test. The same clear after a forwarded clock stop,
       between lines and inside one: ``clock_stop``, and after a stop that gives
       two edges and pauses before the clock runs on: ``stop_blip``
   * - R5
     - moderate
     - A 12-bit byte address reaches 1,024 words. Four partitions of 256
       registers fill it, leaving no room for the pass map or the top registers.
     - ``apb_paddr[13:0]``, with 1 KB windows for the top, the pass map and each
       partition.
     - Bench run ``apb_walk``
   * - R6
     - moderate
     - Stripe 2 holds lines 7 and 8 while the others hold 8. Line 7 can be
       discarded only by reading it out to the ISP. A level ``lb_release`` seen
       three cycles late also restarts a read in mid-line.
     - ``lb_drop`` input, ``lb_release`` as a one-cycle pulse, ``lb_busy`` showing
       a read, and a controller that waits for the status to reflect each release.
     - Bench run ``lagging``, with the assertion that no release is pulsed while a
       partition is busy in every run. ``lb_release`` and ``lb_drop`` in one
       cycle, forced at the partition's inputs: the collision checks
       (``tests/collisions``). Lines dropped with every SRAM held: ``drop_full``
   * - R7
     - serious
     - Group 2 fails training with three bad lanes, or a lane slips in mission
       traffic. Partition 2 never completes a line, the other three fill up and
       drop every line, and the ISP receives nothing, with no status.
     - Group failure status and ``irq``, an aligner time-out that flushes to the
       next start code, a loss-of-lock flag per lane, and a controller time-out
       after two line times that drops held lines and resumes at the next line all
       four hold.
     - Bench run ``fail_slip``: three failed lanes in one group, a lane of
       another group that sticks after the sweep so that the group fails at the
       lock time-out, and a lane slip in mission traffic, with status, ``irq``
       and recovery checked. A group whose forwarded clock stops before
       ``CONFIRM`` fails at the lock time-out: ``dead_clock``. Words that stop
       inside a line end it at the line time-out: ``lane_stop``
   * - R8
     - serious
     - A bit error in the header makes stripe 0 read line 356 for line 100. The
       others drop 256 lines in turn, and stripe 0's line 100 is finally released
       beside line 356 with a good CRC.
     - Line type and number by majority over the 24 header copies, a line without
       a majority dropped and counted. The rules for a difference of more than 3
       lines were later changed by S3.
     - Bench run ``header``. Wrong numbers close to the right one and lines lost
       by a group that runs ahead: ``header_ahead``, ``header_behind`` and
       ``skew_header``
   * - R9
     - moderate
     - A core reset lands after the bridge raised its acknowledge. The APB read
       completes with 0x0000 and no error, or ``apb_pready`` stays low for the
       whole reset.
     - A core-in-reset flag synchronized into ``apb_pclk`` ends transfers at once
       with ``apb_pslverr``, and an acknowledge that crosses a core reset is
       ignored.
     - Bench run ``reset_bridge``, from a random start state, with a core reset
       alone in mid-traffic followed by an APB access and lane words in its
       first cycle. A core that does not answer at all: ``core_stop``
   * - R10
     - moderate
     - 30,000 cells at realistic IHP cell areas need 1.47 to 1.51 mm2 a partition
       at 62%, which made the die 7.1 to 7.2 mm2.
     - Channels of 20 um, a center column of 100 um, partitions of 1,280 x
       1,150 um and a die of 5,280 x 1,300 um. The outline takes priority over
       the cell estimate through ``DESKEW_DEPTH``.
     - Run records of the first synthesis and the first placement (62.3% at
       the start, die 6.93 mm2)
   * - R11
     - serious
     - The limits set ``cells`` at 60,000 and 32,000, so the size check passes a
       partition of up to 90,000 cells.
     - None. ``cells`` is a ceiling at twice each level's estimate, because
       synthesis settings alone move the count by half. The size is held by
       choosing ``DESKEW_DEPTH`` nearest 30,000 cells and by the outline goal added
       at RTL freeze.
     - Run record of the first synthesis
   * - R12
     - serious
     - With the 0 ns minimum counted from the forwarded clock pin, hold on
       ``phy_rx_data`` fails by 0.48 ns at the fast corner and 1.1 ns at the slow
       one, because the forwarded tree's insertion falls on hold.
     - About two delay cells per lane bit inside the partition, ahead of capture
       flops on a short first branch of the forwarded tree, as a stated exception
       to the one-gate input rule.
     - Partition sign-off: hold met at every corner (worst +0.023 ns, shift,
       fast), hold cells 0.52% of cell area. Flat timing across both levels:
       the lane capture paths meet hold at the fast corner
   * - R13
     - moderate
     - One clock gate per 12-bit FIFO word drives 12 flops, over the kit's fanout
       limit of 8, which also binds clock nets.
     - Clock gates of at most 8 flops, two per word.
     - Clock gates of two per word in the RTL; the sign-off command's electrical check of the partition

Second review
-------------

A second review of the plan later found five more cases, all of which held for
the plan. Nothing was run for them at the time.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - serious
     - Lane 5 has an open bump and reads constant 0. The PRBS7 checker predicts
       0 XOR 0 = 0 and matches at all 32 taps, so the lane shows the widest eye,
       stays in use, and in mission traffic never shows a start code. The aligner
       then flushes every line, although a spare lane is free.
     - A lane fails a check window when it receives 7 zeros in a row, which PRBS7
       never contains.
     - Bench run ``train_repair``, with a stuck-at-0 and a stuck-at-1 lane
   * - S2
     - serious
     - A word aligner holds its offset with no restart. After the sensor is
       restarted with its word phase moved by 5 bits, a second training keeps the
       old offset. During the sweep, random bits at taps outside the eye can also
       give a false lock before the alignment word is sent. Either way the lane
       never shows 0xFFF and its group delivers no lines.
     - On ``CONFIRM`` the sequencer writes ``ALIGN_RESTART`` to every group. An
       aligner locks only after 4 alignment words in a row at one offset. The
       datapath resets are released only when every lane in use is locked, or a
       group is marked failed after ``LOCK_TIMEOUT``.
     - Bench run ``retrain`` (word phase moved by 5 bits) and ``false_lock``
       (alignment words at a wrong offset on five lanes during the sweep, the
       false locks read back before ``CONFIRM``, offsets and traffic checked
       after it). The lock time-out is covered by ``fail_slip``
   * - S3
     - serious
     - Stripes 0, 1 and 3 hold line 500 and stripe 2's line carries the wrong
       number 400. The rule that drops the most advanced line drops the three good
       ones, and again on every following line. After 924 lines all four numbers
       match modulo 1,024 and the output joins stripe 2's old line to three new
       ones, with every CRC passing.
     - When three stripes agree, the one that differs by more than 3 lines drops
       its line, ahead or behind. Without three that agree, every stripe drops its
       oldest line. One line is lost.
     - Bench run ``lagging``, with a too-low wrong number on one stripe
   * - S4
     - serious
     - The stripe and tap-control output delays name no reference edge. Read from
       the ``clk_core`` port, ISP data leave about 4.5 ns after the edge
       (4 ns insertion and 0.5 ns to the pin) and miss the expected 3.17 ns by
       about 1.3 ns, while the block still signs off against its propagated tree.
     - Output delays count from the mean clock arrival at the block's registers.
       The ISP and PHY capture clocks must match that latency, which the
       integration notes give per corner, and flat timing checks it.
     - Flat timing with extracted parasitics at both corners, which counts the
       port budgets from the mean arrival of all registers, and the latency
       figures in the integration notes. In flat timing 16 scan hops at the top
       miss hold by up to 0.033 ns, an open item
   * - S5
     - serious
     - In scan capture (``scan_mode`` = 1, ``scan_en`` = 0) the crossings between
       domains become same-clock paths that neither ``func`` nor a shift check with
       ``scan_en`` = 1 times. A forwarded leaf clocked about 1.5 ns after the
       launching core flop captures the new value, and a good die fails its scan
       pattern.
     - The ``shift`` mode leaves ``scan_en`` free, so capture paths are timed as
       same-clock paths with hold between domains. The forwarded and APB muxes are
       fed from the core clock near its root, and the remaining crossings get delay
       cells.
     - Partition sign-off: shift hold +0.137 ns slow and +0.023 ns fast. Top:
       the sign-off command's shift slack passes. Flat timing in shift: setup
       +0.685 ns, hold -0.033 ns at the fast corner on the same 16 scan hops as
       in func, an open item

Review of the line-number checks
--------------------------------

The realignment controller's checks of each line number against its stripe's
neighbours (specification, Top operation) change the partition's ports and the
architecture's realignment rule, so they were reviewed in the same way, from
the requirements and the documents alone. The review worked single wrong
headers at every position of a frame, lost lines, frame boundaries with
restarting and continuing numbers, groups early, in step and late by up to 540
cycles, and the SRAMs in use, and found these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - L1
     - serious
     - A group 400 cycles late loses line 505 to a header without a majority.
       Its 506 is not in sequence and waits about 14 cycles for the next
       header, but the time-out, which started at the release of 504, runs out
       at 540 cycles as 506 completes, and 505, 506 and 507 are lost. Two lost
       lines on a group in step end the same way.
     - The partition pulses ``lb_lost`` for a line that it drops while writing.
       When the stripe holds no complete line, the lost line stands in for the
       line after its kept number, which the other stripes drop at once as a
       lag, so the time-out starts again.
     - Bench test ``late_lost_line``: a group 330 to 450 cycles late loses a
       line, and a group in step loses two
   * - L2
     - serious
     - A frame whose numbers start again at 0, and a group 400 cycles late whose
       line 0 carries 7. The line is contradicted, but its kept number is the
       last frame's 975, so the others keep line 0, the time-out runs out, and
       lines 0 and 1 are lost.
     - A contradicted first line of a run stands in for the line that the other
       three agree on, which they drop at once.
     - Bench test ``late_first_line``
   * - L3
     - serious
     - No fault. A frame whose numbers start again and a group 526 to 540 cycles
       late. Its first line waits about 14 cycles for the next header, and the
       time-out runs out first, so the first two lines of every frame are lost.
     - The time-out does not fire while all four hold a line and one of them
       waits for its next header or for the end of its run, which takes at most
       48 cycles.
     - Bench test ``skew_frame_start``: no fault, one group 526 to 535 cycles
       late
   * - L4
     - moderate
     - Two faults: line 505 is lost, and the same group's 506 carries 505. It is
       in sequence and leaves beside the others' 505.
     - Lost lines are counted at their places (row P2).
     - Bench test ``realign_lost_then_wrong``
   * - L5
     - minor
     - The specification and the interface description gave the run end in
       different words, which differ for an early group's last line.
     - Both now say 48 consecutive cycles as the stripe's only complete line with
       no next header taken.
     - Documents
   * - L6
     - minor
     - The run start did not say which trailers count, or what follows a flush
       or a line time-out.
     - The trailer of any line that the aligner reads to its end counts, dropped
       lines included, and the first line after a reset, a datapath clear or a
       line time-out starts a run.
     - Documents

Review of the places
--------------------

The checks above still took a line number as true where no line of its own
stripe backed it. Verification against the requirements and the documents, with
one or two faulty headers on one group at frame ends, at frames whose numbers go
on or start again and on the first frame after a reset, found the cases below.
The controller now follows each stripe's place in the stream of lines, and the
rule is given in the interface description (Realignment).

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - A group 354 cycles late whose copy of a frame's last line carries 1 or 2
       too high. The line ends a run, so it was trusted, and the others dropped
       their correct copy. Its pixels left beside the others' next line with
       every CRC passing. The same followed a wrong number whose next line was
       lost.
     - A run end no longer trusts a line on its own. A line that is not in
       sequence with a backed kept number, and a line that no line of its own
       stripe checks, is open and decided by the other three stripes at its
       place.
     - Bench tests ``realign_late_frame_end`` and ``realign_wrong_then_lost``
   * - P2
     - serious
     - A line lost while the stripe held a complete line left no mark, so the
       next line was judged against the line before the lost one. A lost line
       followed by a line carrying its number left beside the others' copy of
       that number.
     - A lost line is placed behind the lines held when it was lost, and once
       they are given up the stripe has a lost place, which another stripe's line
       at the same place fills as a lag.
     - Bench tests ``realign_lost_then_wrong`` and
       ``realign_early_lost_before_restart``
   * - P3
     - serious
     - A lost line always stood in for the kept number plus one. A group over a
       line time late that lost the first line of a frame whose numbers start
       again, or the first line after a reset, ran out the time-out and lost
       one or two correct lines as well.
     - The lost place is filled at once by the others' line at that place,
       whatever its number.
     - Bench test ``realign_late_frame_start``
   * - P4
     - moderate
     - A correct frame's last line, out of sequence for P2, was contradicted by
       the next frame's first header, although all four held it.
     - Follows from P2.
     - Bench test ``realign_early_lost_before_restart``
   * - P5
     - minor
     - A line's run end still showed in the cycle in which its next header
       arrived, so it counted as trusted and contradicted at once.
     - A run end needs no next header in the same cycle, and trusts nothing on
       its own.
     - Bench test ``realign_early_lost_before_restart``
   * - P6
     - moderate
     - Two consecutive wrong numbers at the start of a run, each one too high,
       confirm each other, and the first met the others' line as a lag.
     - With a backed kept number a line out of sequence is open even when its
       next line confirms it.
     - Bench test ``realign_start_pair``
   * - P7
     - moderate
     - A line that finds no SRAM free vanished without ``lb_lost``, which a
       place count cannot follow.
     - The partition pulses ``lb_lost`` for it as well.
     - Bench test ``buffer_full``
