Svendborgsund-D2D specification
===============================

Design
------

Svendborgsund-D2D is the die-to-die receiver on the logic die of a stacked
12-megapixel image sensor running at 180 frame/s. The sensor die sends every
line of 4,032 pixels as four stripes of 1,008 columns, each stripe over its own
group of 26 lanes (24 for data and 2 spares). The receiver trains the lanes,
finds their word boundaries, repairs around up to two failed lanes in each group,
lines the lanes up again and hands the ISP the four stripes of a line side by
side, 4 pixels of each stripe per core cycle.

It is built in IHP SG13G2 at 150 MHz as two levels. The partition
``d2d_stripe`` receives one group and buffers its stripe. It is hardened once and
placed four times, as ``u_stripe0`` to ``u_stripe3`` from west to east. The top
``d2d_rx`` holds the units that see all four groups, which are the training
sequencer, the line realignment controller, the CRC checkers, the stripe output
pipeline and the APB register bank. By estimate a partition has about 30,000 cells
and four 256x48 SRAMs, and the top about 16,000 cells and one 256x32 SRAM. The
ports, registers and the protocol at the pins are given in the interface
description. This document explains how the design meets them.

Data flow
~~~~~~~~~

Every lane carries 12-bit words at 2 bits per cycle of its group's forwarded
clock. Within a partition the data moves from north to south. The lane bits are
captured under the north pins, checked and aligned to word boundaries, mapped
from 26 physical lanes to 24 logical lanes by the repair stage, and written into
one deskew FIFO per logical lane. The FIFOs cross into ``clk_core``. Their read
side holds every lane at its line start code until all 24 show one, then pops
them together. The word assembler packs each set of 24 words into six 48-bit
words and writes them into one of four line-buffer SRAMs. At the top, the
realignment controller waits until all four partitions hold the same line and
then releases it in all four in the same cycle. The four stripes travel to the
center of the north edge in lockstep and leave for the ISP.

As an example, take column 77 of stripe 0. It is sent on logical lane 5
(77 mod 24) as word 5 of the line (word 2 carries the first pixel of the lane,
and 77 div 24 is 3). The assembler writes it into SRAM word 19 (77 div 4) in
bits 23:12, and it leaves on ``isp0_data[23:12]`` in beat 19 of the line.

Floorplan
---------

The die is a rectangle of 5,280.48 x 1,323.00 um (6.99 mm2, 3.99:1). The four
partitions sit in a row under their PHY groups, all in orientation R0, so every
instance sees the PHY's bump order the same way. The top owns a narrow strip
along the north edge, the channels between partitions, the center column and a
band along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - region
     - size (um)
     - contents
   * - north strip
     - full width x 18.90
     - top port buffers for the PHY pins
   * - partition
     - 1,280.16 x 1,160.46, four
     - one ``d2d_stripe`` each
   * - channel
     - 20.16 wide, between partitions 0 and 1 and between 2 and 3
     - supply straps and spacing only, since no bus crosses them
   * - center column
     - 100.32 x 1,160.46, between partitions 1 and 2
     - the second top stage of each stripe at its base (about 450 um at low
       density), the ISP output registers with their port buffers (about 272 um)
       below four empty rows under the ISP pins, and between them only the 212
       stripe wires going north
   * - south band
     - full width x 143.64
     - top logic, pass-map SRAM, stripe and interface buses, register stages,
       core clock trunk, south pins at the center

Across the die this adds up to 4 x 1,280.16 + 2 x 20.16 + 100.32 = 5,261.28 um,
with 9.6 um at each end. Vertically it is 18.90 + 1,160.46 + 143.64 = 1,323 um.
The rows are 3.78 um, so every height is a multiple of that.

The south band sets the die's height. Its horizontal tracks carry the buses of
the outer partitions to the center, and a first floorplan with a band of
132 um overflowed global route by about 51,000 tracks (run record of the top's
global route). The band is therefore as tall as the 7.0 mm2 limit allows, and
the partition height came from the first synthesis at 62% starting utilization.

Inside a partition the layout follows the data. Capture, lane logic and repair
sit under the north pins in lane order, the FIFOs below them, then the aligner
and the assembler. The four SRAMs form a 2x2 block in the southern half. Each
256x48 SRAM is 596.48 x 118.78 um with its signal pins along one long edge.
The northern row is placed R0 and the southern row MX, so both rows face a shared
interface channel of at least 60 um, where the write registers and the per-SRAM
output registers sit. Each of the 192 output registers is set in front of its
``A_DOUT`` pin before global placement and held there while the rest is
placed. Left free, the placer pulled them towards the select logic into the gap
between the macros, up to 0.17 pF of wire from their pins, which put an SRAM
output over its capacitance limit and left the read path no margin. Two macros and an 86.24 um gap fill the partition's core
width, with the macros flush with the core's edges. The gap lies on the
partition's center line, right above the ``out_*`` pins at the center of the south edge, and is the
path from the channel to the output register. The block is at least
2 x 118.78 + 60 = 298 um tall. The SRAMs block Metal1 to Metal4, so only Metal5
crosses them.

Partitions route signals on Metal1 to Metal5. The top routes signals up to
TopMetal1, which is vertical, so the top can cross a partition only from north
to south. The buses of the outer partitions therefore run east or west in the
south band on Metal3 and Metal5. The pass-map SRAM (256x32, 416.64 x 118.78 um)
sits flush with the west edge of the south band under partition 0, where no
stripe bus runs, with its pins facing a strip of about 21 um along the south
edge. In the middle of the band it had narrowed the western buses to 652
tracks for 1,105 nets. Rows keep 4 um from every SRAM, as inside a partition.
At the top's common halo of 1 um the row under the pass-map SRAM ended 2.18 um
below it, and its n-well came within 1.66 um of the SRAM's bottom n-well, under
the 1.8 um of rule NW.b1.

The top's units are placed by their partners. The registers that take each
partition's status outputs (``lb_count``, ``lb_line``, ``lb_busy`` into the
realignment controller, ``cfg_rdata`` and ``cfg_ready`` into the register
master, ``cfg_irq`` into the register bank) serve one partition each, so they
are set below that partition's pins before global placement and held there
while the rest is placed, like the first stripe stage. The shared logic behind
them (the controller's line comparison, the register master's request queue)
stays free, and its long wires run between two top registers with a whole
period. The registers that drive partition inputs stay beside that logic,
since their wire falls in the partition's input budget. Left free, the status
registers followed the register bank east, and ``lb_line`` of partition 0 took
4.70 ns of its 4.0 ns budget. Closing the controller and the register master
into a region at the band's center stopped global routing there (1,230 nets
across 1,091 tracks), and so did an array of all their registers (901 nets
across 611 tracks), because the center of the band also takes the stripe
buses on their way into the column.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock (SDC name = port)
     - frequency
     - use
   * - ``clk_core``
     - 150 MHz (6.666 ns)
     - core domain at both levels
   * - ``phy0_rx_clk`` to ``phy3_rx_clk`` (``phy_rx_clk`` in the partition)
     - 150 MHz
     - forwarded by the PHY with its group's lanes. Mesochronous, timed as
       asynchronous to the core and to each other
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - APB half of the bridge and ``irq``, asynchronous

There are two modes. In ``func`` every clock runs at its own period. In
``shift``, ``scan_mode`` is 1 and a clock mux at the root of every forwarded and
APB domain selects ``clk_core``, so the whole design runs on ``clk_core`` at
25 MHz (40 ns). Setup uncertainty is 0.2 ns and hold uncertainty 50 ps in both
modes. Crossings in ``func`` are bounded by ``set_max_delay`` with a written
reason each, never cut by a clock group.

Clock structure
~~~~~~~~~~~~~~~

The core clock enters at the south center. A trunk in the south band is built as
an H-tree with equal wire length to the four partition ``clk_core`` pins, which
sit at the center of each partition's south edge. The top's own flops and the
pass-map SRAM are tapped from the trunk with a delay matched to a partition's
internal insertion, taken from the partition's timing view as the path to its
latest sink (the SRAM clock pins are its earliest sinks, so the midpoint of the
view's least and largest paths would sit about 0.25 ns early). The top's main tap is
matched to 0.1 ns ahead of the partitions' latest registers. The advance gives
hold margin to the boundary paths that run from the partitions into the top
(``out_*``, ``trn_pass``, ``lb_*``, ``cfg_rdata``) and takes it from the paths
out of the top. Flat timing counts the ISP outputs and the partitions' input
budgets from the mean over all registers, four fifths of which sit in the
partitions, so at 0.3 ns those paths missed hold by up to 0.047 ns at the fast
corner while the paths into the top kept 0.3 ns or more. With no advance the
top needed 2.58% of its cell area in hold cells, over the 2%
target. The first stripe stage, which takes the partitions' ``out_*`` pins, and
the CRC register that takes the received CRC from it hang on a small tap of
their own below each partition, because a single tap at the root spread them
across the die and left them 0.1 ns late. The side tap is fed from the H-tree's
branch ahead of that partition's leaf buffer. The leaf's delay depends on the
load inside the partition's clock pin, which the partition's view and the flat
netlist give differently, so a tap behind the leaf moved with it and failed
hold in flat timing by 0.033 ns where the top's own timing passed. The side taps
run 0.3 ns ahead of the partitions' latest registers, since the first stage
takes only the partitions' ``out_*`` and drives the center column, with almost
5 ns of setup to spare. At 0.1 ns their inputs took about 300 hold cells. The
ISP output registers get delay buffers of their own on their leaf nets, up to
0.15 ns past the partitions' latest registers at the slow corner, because the
ISP outputs' hold counts from the mean over all registers. Left on the main
tap, they needed hold cells in the north pin row, which overflowed global
routing. Each forwarded clock enters beside its lanes, is buffered once in the
north strip and gets its own tree in the partition. The capture flops of the
lane bits hang on a short first branch of that tree.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - plan
   * - core skew over both levels, SRAM clock pins included
     - 0.7 ns
     - measured 0.514 ns slow, 0.332 ns fast (clock report of the layout of
       commit 0b5121f)
   * - core insertion from the block's ``clk_core`` port
     - 5.1 ns
     - planned about 2 ns of trunk and 2 ns in a partition, measured at most
       2.83 ns slow (same run)
   * - forwarded skew, per domain
     - 0.5 ns
     - measured 0.459 ns slow, 0.219 ns fast (same run)

Two budgets bind at the SRAMs. The read path starts at the SRAM clock pin and
ends at the output register beside the SRAM's pins. The clock-to-output of the
256x48 SRAM is 5.30 ns at the slow corner, 5.57 ns with the 5% derate, so
6.666 - 0.2 - 5.57 - 0.2 (register setup) leaves about 0.7 ns, and about 0.5 ns
after the derate on the clock paths. That is why every ``A_DOUT`` goes straight
into its own register and the 4:1 select waits for the next stage. Hold into the
SRAM is the other budget. ``A_DIN`` needs 1.08 ns of hold at the slow corner
(0.42 ns fast) and ``A_ADDR`` 0.85 ns (0.34 ns fast), against a register
clock-to-output of about 0.4 ns. Both budgets gain when the SRAM clock arrives
early against the registers around it, so we allow useful skew that starts an
SRAM clock up to about 0.3 ns early, within the 0.7 ns skew limit. Delay cells on
the SRAM inputs make up the rest of the hold.

Lane protocol and line timing
-----------------------------

A lane sends 2 bits per forwarded-clock cycle, most significant bit first, so a
12-bit word takes 6 cycles. During training the sensor sends PRBS7, then the
alignment word 0x5A3. In mission traffic a line on a lane is a start code, a
header, 42 pixel words and a trailer, in the formats of the interface description.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - words in a line, per lane
     - 45 (1 + 1 + 42 + 1)
   * - one line
     - 45 x 6 = 270 cycles
   * - one frame at 180 frame/s
     - 150 MHz / 180 = 833,333 cycles
   * - 3,024 lines back to back
     - 3,024 x 270 = 816,480 cycles
   * - vertical blanking
     - 16,853 cycles, about 62 line times of idle words
   * - with one idle word between lines
     - 3,024 x 276 = 834,624 cycles, 179.7 frame/s

Lines of a frame must therefore arrive back to back.

Partition operation
-------------------

The units are listed in pipeline order. Steps 1 to 5 run on ``phy_rx_clk``,
steps 6 to 10 on ``clk_core``.

1. **Capture.** Registers under the north pins take ``phy_rx_data[51:0]``. Each
   bit passes about two delay cells first, because the lane budget counts from the
   forwarded clock pin (see Port budgets).
2. **PRBS7 checker and eye logger**, one per physical lane. The checker predicts
   every bit as the XOR of the bits 6 and 7 before it and counts mismatches in a
   saturating counter. A lane also fails a check window when it receives 7 zeros in
   a row, since PRBS7 never contains more than 6. Without that rule a lane stuck
   at 0 would pass every tap (0 XOR 0 = 0) and be kept in use. A lane stuck at 1
   fails the prediction. The eye logger records, over the sweep, whether the lane
   passed and the taps where the result last changed.
3. **Word aligner**, one per physical lane. It searches all 12 bit offsets for
   the alignment word and locks after seeing it 4 times in a row at one offset,
   12 bits apart. It then holds the offset until ``ALIGN_RESTART``. The 4-word
   rule keeps random bits from taps outside the eye from giving a false lock, and
   every other offset of the repeated word differs from 0x5A3 in at least 4 bits.
4. **Repair stage.** It maps 26 physical lanes to 24 logical lanes, skipping up
   to two failed lanes from the REPAIR register. The register lives in the core
   domain and can change only while the datapath reset holds this stage, so it
   crosses as a static signal. An assertion checks that it is stable whenever the
   datapath reset is not in effect in the forwarded domain.
5. **Deskew FIFO write side**, one FIFO per logical lane, 12-bit words,
   ``DESKEW_DEPTH`` deep. The pointers count over 2 x ``DESKEW_DEPTH`` codes taken
   symmetrically from the middle of a reflected Gray code, so exactly one bit
   changes on every step, the wrap included, for any even depth. An assertion
   checks that a synchronized pointer moves by at most one code while both clocks
   run (see Forwarded clock stop for the one exception). The storage flops
   are clocked through clock gates of at most 8 flops (two gates per word),
   because the kit's fanout limit of 8 also binds clock nets.
6. **FIFO read side and lane aligner.** Each FIFO discards words until a start
   code reaches its head and holds it there. When all 24 hold a start code, all
   pop together, one word per lane every 6 cycles. If some lanes show a start code
   and others do not within the tolerated skew plus one word, the aligner flushes
   every lane to its next start code, logs the missing lanes and counts the flush.
   After a line that is not the last of its frame, a lane whose next word is not a
   start code is flagged as having lost lock. Inside a line, 24 cycles without a
   set read (four word times, against the usual 6 cycles) end the line: it is
   dropped, the lanes without a word are logged, and every lane looks for its
   next start code.
7. **Word assembler.** It takes the line type and number by majority over the 24
   header copies, so at least 13 must agree, and drops and counts a line without
   a majority, because the CRC covers pixels only. Each set of 24 pixel words
   (columns 24k to 24k + 23) becomes six 48-bit SRAM words, written over the next
   six cycles.
8. **Line buffer.** Four single-port ``RM_IHPSG13_1P_256x48_c2_bm_bist`` SRAMs
   hold one line each. Words 0 to 251 carry 4 pixels each, the lowest column in
   bits 11:0, and word 252 holds the line type, line number and received CRC. A
   line goes into the next free SRAM and is complete after its trailer. Only
   complete lines are read, so a single port is never read and written in one
   cycle. With no SRAM free, an incoming line is dropped and counted (DROP_FULL,
   reached as shown under Top operation).
9. **Read side.** An ``lb_release`` pulse starts the read of the oldest complete
   line for 252 consecutive cycles, and ``lb_busy`` is high from the next cycle
   until the read ends. ``lb_drop`` discards the oldest complete line, and when
   it comes in the cycle of an ``lb_release``, no SRAM read starts. The status
   also shows whether the oldest line starts a run (``lb_run_start``),
   whether the line after it, complete or being written with its header
   taken, is known (``lb_next_valid``) and carries the oldest's number plus
   one (``lb_next_follows``), and pulses ``lb_lost`` when the line being
   written is dropped for its header or as a partial line, or a line finds no
   SRAM free. The realignment controller needs them to check a line number
   against its neighbours and to count lost lines at their places. Each SRAM's
   ``A_DOUT`` is registered beside its pins, and the 4:1 select follows in the
   next stage.
10. **Output register** driving ``out_*`` at the south edge.

Around the pipeline sit the partition's register block on the ``cfg_*`` bus,
which reads forwarded-domain state (PRBS counts, eye logs, alignment) through a
request and acknowledge handshake, the training window (``trn_check`` to
``trn_done`` across the two domains, 128 forwarded cycles a window), the tap
command path (``trn_tap_cmd`` through two registers to ``phy_tap_ctrl``) and the
datapath reset sequencer described under Resets and the forwarded clock monitor
described below.

Forwarded clock stop
~~~~~~~~~~~~~~~~~~~~

A two-bit Gray count in the forwarded domain steps on every edge, and the core
domain follows each of its bits through a synchronizer of its own. The count
has moved in a core cycle when the synchronized code differs from the one of
the cycle before. The forwarded edges can sit at any phase of the core's, also
where the two meet, and a sample taken during an edge then reads the old or the
new count at random. Because an edge changes one bit, that sample is always one
of the two codes, and two samples two cycles apart lie 1 to 3 edges apart,
never 0 or 4. A running clock therefore shows at most one cycle in a row
without a move.

When the count has not moved for 16 core cycles, the clock is taken as stopped.
The monitor then asks the datapath reset sequencer for a clear of the group, the
same clear that ``DP_RESET`` gives, and holds the request until the count moves
again. A line that was being written is dropped and counted as a partial line.
The clear empties both halves of every FIFO, so the group realigns on the next
start code. It cannot take effect in the forwarded half until the clock is back,
and the sequencer keeps the core half in reset until that half has acknowledged,
as for any datapath reset.

Without this, the clock_stop run showed the problem. With group 1's clock held
for 150 cycles, the aligner kept reading and flushing words that were already in
the FIFOs, so at the first forwarded edge after the stop the synchronized read
pointer had moved several codes, and the pointer-step assertion fired. The code
itself was stable, since the read pointer changes one bit a step and only a
settled value is captured, but the assertion assumes that both clocks run. With
the clear, the read pointer sits at its first code from 16 cycles into the stop,
and that is the value the write side takes when the clock returns.

A stop shorter than 16 cycles is not cleared, and the FIFOs ride through it. The
step check on the synchronized read pointer is therefore made one forwarded
edge late and is skipped while the monitor shows a gap, that is from the first
core cycle in which the count did not move until it has moved in 4 cycles in a
row. In normal running the count moves every cycle, so a real multi-code step
is still caught, one edge later. Where the forwarded edges meet the core's, a
sample now and then reads the count one edge late, which leaves one cycle
without a move and skips the check for a few cycles.

Top operation
-------------

**Training sequencer.** After ``TRAIN_START`` it sweeps 32 taps on all four groups
at once. For each tap t it loads t on every lane, waits ``SETTLE`` cycles, runs
one check window and writes each group's 26-bit pass vector to the pass-map SRAM
at word 4t + G. The wait for a window ends after 255 core cycles, so a group
whose forwarded clock stops in the sweep is failed there and written 0 for the
remaining taps, and the sweep goes on with the others. It then reads the maps
back by group, finds each lane's widest run of passing taps, loads its center,
and marks a lane failed when the run is narrower than ``MIN_WIDTH``. A group
with up to two failed lanes gets them in its REPAIR register, and a group with
more is reported failed. The sequencer then
waits for ``CONFIRM``, which software sets once the sensor applies the same maps
and sends alignment words. On ``CONFIRM`` it writes ``ALIGN_RESTART`` to every
group, so that an offset held from an earlier run or a false lock during the sweep
cannot survive. It waits until every lane in use is locked or ``LOCK_TIMEOUT`` has
passed, marks a group with unlocked lanes as failed, and releases the datapath
resets of all good groups in the same cycle. The pass-map SRAM
(``RM_IHPSG13_1P_256x32_c2_bm_bist``) holds 128 words of pass vectors and the
centering results, readable over APB once training has ended.

**Realignment controller.** For each stripe the controller looks at the oldest
complete line: its number (``lb_line``), the count of complete lines that the
stripe holds (``lb_count``), whether it starts a run (``lb_run_start``) and
whether the stripe's next line carries the oldest's number plus one
(``lb_next_valid``, ``lb_next_follows``). A run is a series of lines that
arrive back to back. The partition also pulses ``lb_lost`` for each line that
it loses: a header without a majority, a partial line, or a line that finds no
SRAM free. The rule by which the controller releases and drops lines, with its
kept numbers, places, open lines and lacked lines, is given in the interface
description (Realignment). Here we explain why it has that shape and how it is
built.

The number of one line cannot be checked on its own. A header 1 or 2 too high
looks exactly like a group that runs ahead and has lost the lines in between,
and a header that carries the number of a lost line looks like the line after
it. Taken at its word, such a line would leave beside the others' line of that
number, and the CRC check would pass on it, since a stripe's CRC covers its own
pixels only. So we never release on numbers alone. We follow where each stripe
is in the stream of lines, which we call its place: the kept number tells the
place, and lost lines are counted at their places, because a lost line that
went uncounted would shift every later judgement on that stripe by one. Within
a run a line's number follows from the line before it. A line that breaks that
sequence is put to the other three stripes at its place, which hold the true
line there, and a line whose number nothing on its own stripe can check, at the
start or the end of a run, is put to them in the same way. A line is released
only when all four stripes are at one place and carry one number.

Confirmation by the next line does not override a backed kept number, because
two consecutive wrong numbers that each carry one more than the true one look
like a frame that starts again, with or without idle words before it. So the
first line of a frame whose numbers start again is open on every stripe, and
the four agree on it. Frames may follow each other with fewer idle words than a
run start needs, so a line out of sequence with a backed number and a next
header that does not follow is put to the vote as well, rather than
contradicted by its own stripe, and the first line of such a frame agrees with
the other three even when its next line's header is wrong.

An open line is outvoted only once its own next header has come or its run has
ended. When it is outvoted while confirmed, or while it carries the others'
number plus one, its new kept number is not backed. A line whose number is
right but which follows a line that vanished without ``lb_lost``, or a datapath
clear, is such a line, so within a frame only it and the vanished lines are
lost, and the stripe is judged by confirmation until it is in sequence again,
rather than every later line of the run being open and outvoted in turn. Where
the vanished line was a frame's last, the other three's first line of the next
frame is open while the stripe's own is trusted by confirmation, no vote
decides, and the time-out takes the lines held (run ``lane_stop``); datapath
clears two lines apart end the same way (run ``reset_dp``). Confirmation
serves wherever no backed number is kept: after a reset, a time-out or such an
outvote. Step 2 then lines the stripes up, since after a reset a group that
runs late can hold a line that an early group caught only in part.

Take a group that runs 354 cycles behind the other three, in frames of 6 lines,
621 to 626 and 627 to 632, with 276 cycles of blanking between them, whose copy
of the first frame's last line, 626, carries 627. When it completes that line,
the others hold 626 and all four gave up 625 last. The line is not in sequence
and its kept number is backed, so it is open, and it waits for its next header,
which comes only with the next frame. After 48 cycles it ends its run, and the
other three, at its place and carrying 626, contradict it. Its kept number
becomes 626, which it lacks, so the others drop 626 as a lag, and its next
line, the second frame's 627, is in sequence. Only line 626 is lost. A copy that carries 628, 625 or 900 goes
the same way, and so does a group that runs ahead, whose open line waits for
the others.

Take a group that loses line 733 to a header without a majority while it still
holds 732, and whose copy of line 734 carries 733. Once 732 has been released,
the group has a lost place after 732, which the others' 733 fills, so the group
keeps 733 and lacks it. Its next line carries 733 and is not in sequence, so it
is open, and once its next header has come, the others' 734 contradicts it. It then lacks 734 as well, which
the others drop. Lines 733 and 734 are lost, and output goes on with 735.

Take a group that runs 348 cycles behind the others and loses the first line of
a frame whose numbers start again at 262. It holds no line then, so it has a
lost place after 625, its kept number. The others hold 262, which fills that
place at once, so the group lacks 262, and its 263 is in sequence when it
completes. Only line 262 is lost, and the time-out does not come near. The same
holds on the first frame after a reset, where all four keep no number and so
are at the same place.

Take a group that runs 342 cycles ahead and loses line 4 while it holds 2 and
3. The lost line is placed after 3, so once 3 has been released the group has a
lost place there, which the others' 4 fills. The group's 5 is then in sequence.

A lag that comes from the groups' timing fits the four SRAMs as the skew itself
does. A group that leads by less than two line times holds at most two complete
lines when the others complete its oldest line, and writes a third, so one SRAM
is free while the released line is read. The advance in step 2 is how many
lines i's newest complete line is ahead of j's when both hold consecutive lines.
A group whose lines arrive less than two line times (540 cycles) ahead of
another's is at most 2 ahead of it, so an advance of 3 cannot come from the
groups' timing and is taken as a wrong number. Step 2 lines the stripes up
after a reset, a datapath clear or a time-out.

A group whose headers carry numbers far from the others' for a while (say 500
higher) loses those lines only. Each such line breaks its stripe's sequence and
is contradicted, and the stripe lacks the line at its place, which the other
three drop as a lag. Once the group's numbers are right again its next line is
in sequence. Where such lines start runs, they are confirmed by each other and
compared in step 2, and the one that differs from three lacks the three's line
in the same way.

The status is registered at the top, and a second stage judges each stripe's
line and compares the stripes, so a decision acts on status two cycles old.
After each decision the controller waits until the partitions' status shows it.
A release takes 252 busy cycles and a few to see the status, so it can release a
line about every 256 cycles, within the 270 cycles in which a line arrives. The
controller places a lost line by the count of complete lines in the status,
less a line whose release or drop has gone out and does not show yet. If the
count falls below the place without a decision, as at a datapath clear, the
placed line is forgotten.

The time-out counts the cycles in which at least one stripe holds a complete
line. Drops of lines whose number is taken as wrong do not start it again, and
neither do cycles in which all four hold a line. It waits while all four hold a
line and one of them waits for its next header or the end of its run, which
takes at most 48 cycles, because a group that runs late by up to two line times
takes all of the 540 cycles. A stripe that lost a line and holds none does not
hold it up, since the others' copy of the lost line fills the place at once and
the lag drop starts the count again. The time-out forgets places and backing,
since the lines that it drops are gone from some stripes and not from others,
and step 2 lines the stripes up again.

**Stripe pipeline.** Two top register stages per stripe, one beside the partition
and one at the base of the center column, then the ISP output register at the
north edge. All four stripes have the same depth, so they stay in lockstep. The
outer stripes cross about 2.0 mm of the south band in one cycle and climb the
1.15 mm of the center column in the next.

**CRC checker**, one per stripe. It computes CRC-16/CCITT over the 252 output
beats, 48 bits a cycle, and compares it with ``out_crc`` at the last beat. The
results go to counters and to the interrupt.

**APB register bank.** An APB3 slave on ``apb_pclk`` with a request and
acknowledge bridge into the core domain, the core-domain register bank, the
master of the four ``cfg_*`` buses (sequencer first, then APB) and the level
interrupt ``irq``.

Every access is bounded, because an APB slave must never hold the bus. Only two
places wait on another clock. A partition's read of forwarded-domain state
waits for its acknowledge, and gives up with the value 0 in the 51st core cycle
after its ``cfg_sel`` pulse.
The cfg master counts how long each request takes and reports one that took 32
cycles or more as not answered, which the bank turns into ``apb_pslverr``. A
normal forwarded read takes about 15 cycles, so both limits leave room, and the
partition's own limit guarantees that the bus is free again soon after. The
late acknowledge of a read that gave up must not answer the next one. The
partition therefore sends the next forwarded read only after the old
acknowledge has arrived, and discards the value that came with it.

The APB half has a limit of its own for the case in which the core does not
answer at all (``clk_core`` stopped). A transfer ends by its 129th access
cycle. One that the core has not answered by its 127th ends with
``apb_pslverr`` in its 128th, and one whose acknowledge the APB half sees in its
127th ends with the answer in its 129th. A normal transfer takes at most about 25 cycles, a
sequencer request and its own on the same bus included. The bridge then lowers
its request and waits for 4 cycles and until the core shows neither busy nor
acknowledge before it raises another, so a core that is still serving the old
request finishes it (a write may take effect) and drops its acknowledge
without answering the new one. 4 cycles cover a request that the core caught
as the bridge lowered it. The busy flag then takes 3 core cycles to rise and
2 ``apb_pclk`` cycles to cross, 60 ns in all. This rests on a running core
clock. If ``clk_core`` stops with a request half-way into its synchronizer,
a transfer started later can still be caught with its address changing.

Latency and throughput
----------------------

The read path is fixed cycle by cycle from the release decision to the first
pixel on the ISP pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - ``lb_release`` register in the realignment controller
   * - 1
     - partition read-control register (address 0 and read enable to the SRAM)
   * - 2
     - SRAM clock edge takes the address
   * - 3
     - SRAM output register
   * - 4
     - partition output register (``out_*``)
   * - 5
     - top register beside the partition
   * - 6
     - top register at the base of the center column
   * - 7
     - ISP output register (``ispS_*``)

This uses 7 of the 9 cycles allowed. The testbench measures it, and the LATENCY
register reports it. Throughput is counted from the first to the last pixel of
each released line, all four stripes together. 4,032 pixels in 252 cycles is 16
pixels a cycle, and no idle cycle is allowed inside a line. Over back-to-back
lines the sustained rate is 4,032 / 270 = 14.9 pixels a cycle, which the testbench
reports as a second figure.

Sizes and margins
-----------------

Area
~~~~

Utilization here is the standard cells of the synthesized netlist before scan,
plus the macros, over the partition's core. The figures below are estimates until
the first synthesis, which then gave 27,546 cells and 630,396 um2 of cells at
depth 16, 62.0% of the layout's partition core with the SRAMs.

.. list-table::
   :header-rows: 1

   * - partition
     - estimate
   * - outline 1,280 x 1,150 um
     - 1.472 mm2
   * - four 256x48 SRAMs, 4 x 596.48 x 118.78 um
     - 0.283 mm2
   * - cells and macros at 62%
     - 0.913 mm2
   * - room for standard cells
     - 0.629 mm2, 21 um2 a cell at 30,000 cells
   * - deskew FIFOs at depth 16 (4,608 storage flops of 49 um2, 4,320 mux
       equivalents of 18 um2, 768 clock gates of 31 um2)
     - about 0.33 mm2
   * - scan flops over plain flops, about 8,800 flops at 14.5 um2
     - about 0.13 mm2, which raises the placed density by about 9 points

The FIFOs take over half of the cell area, so ``DESKEW_DEPTH`` moves the size
most. Each word of depth costs about 20,000 um2 (288 flops, 48 clock gates and
their share of the read muxes), so depth 12 saves 70,000 to 80,000 um2 a
partition.

The planned die was 4 x 1.472 mm2 of partitions and 0.976 mm2 of top regions,
6.864 mm2. As built it is 6.986 mm2, under the 7.0 mm2 limit, after the south
band grew for routing. The top's 12,049 cells and its SRAM fill about 39% of
its own regions. Its size is set by the buses that cross
the south band and by the center column, not by its logic.

``DESKEW_DEPTH`` is 16 (even, 4 to 20), chosen at the first synthesis. Depth
18 comes nearest 30,000 cells a partition, but its outline at 62% would be
7.33 mm2, over the 7.0 mm2 limit, so the outline wins. The sweep is recorded
in the run record of the first synthesis.

Tolerated lane start skew
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane start skew is the spread, within one group, of the times at which the
logical lanes write their start codes. Take D = ``DESKEW_DEPTH``. The earliest
lane writes its start code at forwarded edge 0 and holds it at the head, and its
word k arrives at edge 6k, so its FIFO is full after word D - 1. Word D, at edge
6D, is kept only if the write side has already seen the pop of the start code.
The last lane's start code, written at edge S, passes the two-stage synchronizer
into the core, shows in the aligner's lane status one cycle later, and the pop
moves the read pointer at about S + 3. That pointer crosses back through two
stages and clears the registered full flag at S + 6. Word D is therefore kept
when S + 6 <= 6D - 1, that is S <= 6D - 7, and one cycle less when a
synchronizer resolves late: the guaranteed figure is 6D - 8 cycles. Both clocks
have the same period, so cycles of either clock count alike. Later lines of a
frame keep the same fill, because sets are popped at the pace of the last lane.

The aligner flushes every lane to its next start code when the last start code
has not shown 6D - 9 cycles after the first. That is one cycle inside the
guaranteed figure, so a line that would lose words is never written. The plan
put the flush one word beyond the tolerated skew; a directed run of the
datapath showed that skews from 6D - 6 to 6D - 2 cycles were then accepted and
written with a lost word, so the threshold moved to the tolerance itself.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - tolerated skew
     - flush when the skew reaches
   * - 4
     - 15 cycles (2 words and 3 cycles)
     - 16 cycles
   * - 12
     - 63 cycles (10 words and 3 cycles)
     - 64 cycles
   * - 16 (chosen)
     - 87 cycles (14 words and 3 cycles)
     - 88 cycles
   * - 20
     - 111 cycles (18 words and 3 cycles)
     - 112 cycles

Skew between groups is absorbed by the line buffer, not by the FIFOs. A stripe
whose group leads holds its lines until the other three complete the same line,
and the realignment controller then releases it in all four.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - ports
     - clock
     - budget outside
     - left inside
   * - ``phyG_rx_data``
     - ``phyG_rx_clk``
     - input 0 to 2.4 ns, from the clock pin
     - setup about 3.5 ns after the delay cells (estimate)
   * - ``phyG_tap_ctrl``
     - ``clk_core``
     - output 3.0 ns
     - 6.666 - 0.2 - 3.0 = 3.47 ns
   * - ``ispS_*``
     - ``clk_core``
     - output 3.3 ns
     - 6.666 - 0.2 - 3.3 = 3.17 ns
   * - APB inputs and outputs, ``irq``
     - ``apb_pclk``
     - 8 ns each way
     - 20 - 0.2 - 8 = 11.8 ns

The lane inputs are timed against their forwarded clock pin, because the PHY
launches data and clock together. The minimum input delay is taken as 0 ns. The
forwarded tree's insertion (about 0.6 ns fast and 1.5 ns slow) then falls on
hold, which would fail by about 0.48 ns at the fast corner and 1.1 ns at the slow
one. Each lane bit therefore passes about two delay cells (about 0.55 ns fast,
1.3 ns slow) ahead of capture flops on a short first branch of the forwarded
tree. This is the one exception to the rule that every partition input goes into
a register within one gate. The early branch counts in the 0.5 ns forwarded skew,
and the paths from the capture flops into the lane logic may need hold cells of
their own. Hold buffers must stay under 2% of cell area, about 12,600 um2 a
partition. The estimate is 104 delay cells on the lane inputs (1,700 um2) and one
or two on each of the 59 inputs of every SRAM (3,900 to 7,700 um2), 5,600 to
9,400 um2 in all.

Every other budget counts from the mean clock arrival at the block's registers
of its clock, not from the clock port. The planned core insertion is about 4 ns,
so ISP data leave about 4.5 ns after an edge at the ``clk_core`` port, and a
reading from the port would miss the 3.17 ns by over 1 ns. The ISP's and PHY's
capture clocks must therefore arrive with the same latency as the block's
registers. The integration notes give the measured latency per corner, and flat
timing across both levels checks the budgets this way.

Partition ports are registered on both sides of the boundary, so one set of
partition budgets serves all four instances. The partition's ``clk_core`` ports
give 60% of the period (4.0 ns) to the top and keep the rest, about 2.5 ns after
uncertainty, for a register and at most one gate. The top needs the larger share
for its wire, which is longest from the center of the south band to partition 0
or 3, about 2.0 mm. In ``shift`` the reset synchronizers are bypassed and
``rst_core_n`` reaches every flop of a partition straight, within the one-period
bound of an asynchronous input. The partition's ``shift`` constraints leave
1.5 ns of it to the top's wire and keep the rest for their own reset tree.

Both levels limit every slew to 0.75 ns, far under the library's 2.5 ns.
Without that limit the repair left some band wires of 2 mm on one small driver,
with slews of 1.45 ns, and the path from a partition's ``lb_count`` to the
realignment controller failed flat timing by 0.196 ns although each level met
its own timing. Inside the partition the same limit keeps a register far from
its port buffered on the way. With the library's limit alone the ``cfg_rdata``
nets inside reached 0.14 pF on one driver and 0.93 ns at the partition's pins,
over the top's limit. Every partition output is sized for a load of 0.150 pF,
the largest wire that the top hung on one before its first buffer (0.118 pF at
``scan_out[0]`` of partition 1) with a quarter in hand. The integration notes
give these budgets per port group, and flat timing checks the times.

Resets
------

Every reset is asserted asynchronously and released through a reset synchronizer
in its own domain, 2 cycles of that clock after the rising edge. No port accepts
a transfer while the logic behind it is in reset. During a core reset
``lb_release``, ``lb_drop``, ``trn_check`` and ``cfg_sel`` are ignored, and APB
transfers end with ``apb_pslverr``. The effects and lengths are listed in the interface
description. Here we explain them.

The pixel and CRC registers of the stripe pipes' first two stages have no
reset. A partition holds its outputs at zero in reset and between beats, so
they are zero two clock edges into a core reset, and the ISP registers, which
are reset, take only zeros from them afterwards. The core reset's release
reaches the pipe registers, up to 1.5 mm from the synchronizer in the south
band, over two cycles in functional mode. Their inputs are the partitions' idle
outputs in the cycle of the release and the next, which two assertions in the
pipe check, so a register that leaves reset a cycle late holds the same value,
and the functional constraints give that path two periods. In scan shift the
reset port reaches them straight, within one core period.

**Core reset alone** (``rst_core_n``). Everything at both levels except the APB
half of the bridge is cleared, in the core and in every forwarded domain. Training
results, word alignment, repair maps and held lines are lost, every group's
``DP_RESET`` is set, the ISP outputs go low, and the tap-control strobe is low, so
the PHY keeps its taps. A flag synchronized into ``apb_pclk`` ends every APB
transfer at once with ``apb_pslverr``, until 3 ``apb_pclk`` cycles after the
pin rises, and ignores an acknowledge that crosses the reset. Training must then
be run again.

The minimum length is 10 ``clk_core`` cycles (66.7 ns). The APB side must see the
flag for 3 ``apb_pclk`` cycles (60 ns) while the pin is low. Two let its
synchronizer of the core's acknowledge settle, and one lets the APB state take
it, so that an access under way cannot complete with stale data. Every other
synchronizer sees at least two edges of its clock in that time. 60 ns is exactly
9.0 core cycles, so we ask for 10.

**APB reset alone** (``apb_presetn``). The APB half of the bridge and ``irq``
are cleared, except the write flag, address and data of the last request, which
have no reset. Core state and traffic are not affected. A core access already
under way finishes in the core, and its result is discarded, so a write may or
may not have taken effect. The core's synchronizer can still show a request for
up to 3 core cycles (20 ns) after the reset has lowered it. The core then serves
it with the held address and data, so such a write, too, takes effect as it was
sent. The bridge's busy synchronizer resets to busy, so the first sample of the
core's busy flag that the bridge acts on is taken at least 80 ns after the reset
fell, and a request that the core caught in those 20 ns is seen as busy before a
new one is raised. The minimum length is 2 ``apb_pclk`` cycles (40 ns), the two
stages of the APB domain's reset synchronizer.

**Datapath reset of a group** (``DP_RESET``). It clears the repair stage, both
halves of every deskew FIFO, the lane aligner, the word assembler and a partly
written line, in both domains. The PRBS checkers, eye logs, word aligners,
complete lines and the registers keep their state, so training results and
alignment survive it. It is asserted in the core domain and synchronized into
``phy_rx_clk``, and it is released only after the forwarded half has acknowledged,
and never in fewer than 8 core cycles. The request takes up to 3 cycles to cross
into the forwarded domain (two synchronizer stages and the phase). The forwarded
half sends it back as the acknowledge only after two more of its own edges, the
first of which clears the write side, and the acknowledge takes up to 3 cycles
to cross back. The cleared write pointers therefore start into their
synchronizers one forwarded edge ahead of the acknowledge, through the same two
stages, and the read side sees them before the core half leaves the reset. This
also holds when the forwarded clock gives a few edges and stops again, because
without the second edge there is no acknowledge. The forwarded clock monitor uses the same sequence for
its clear, with ``DP_RESET`` left unchanged. If the forwarded clock stops, the reset stays in effect
until the acknowledge arrives. The ``cfg_*`` bus, ``lb_release``, ``lb_drop`` and
``trn_check`` keep working, since the logic behind them is outside this reset.
While one group is in datapath reset, the other stripes' lines are dropped by the
time-out rule, and output resumes at the next line that all four hold.

In ``scan_mode`` the reset synchronizers pass the pin straight through, so
``rst_core_n`` controls every flop directly.

Scan
----

The design has full scan with clock gating. Flops are swapped to scan flops after
the floorplan, and chains are stitched by location after a first global
placement. Clock gates use the kit's gate with a test enable, driven by
``scan_en``. The flow buffers its ports before the chains exist, while the scan
outputs are still tied and the scan inputs unread, so the stitcher gives every
scan port its buffer itself.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock in ``shift``
   * - partition G
     - ``scan_in[8G+5:8G]`` on the core domain, ``scan_in[8G+7:8G+6]`` on the
       forwarded domain
     - ``clk_core``
   * - top
     - ``scan_in[39:32]``
     - ``clk_core``

Shift runs at 25 MHz. No chain ends on a synchronizer's first stage, so that no
first stage drives a long wire to a scan output, which would load it and shorten
its settling time. By estimate most of a partition's flops are on the forwarded
clock (the FIFO storage and the lane front end, about 6,900 of 8,800), so the two
forwarded chains hold about 3,450 flops each and set the shift time per pattern
(about 140 us).

A chain whose last register is on the forwarded clock, or at the top on
``apb_pclk``, crosses into ``clk_core`` at its scan output in ``func``. That is
safe because ``scan_out`` is read only while shifting, when every chain runs on
``clk_core``, but the sign-off crossing check needs an entry for each such end.
The stitch picks the last register by location, so ``make chain-ends`` traces
every scan output back to its register and clock in the routed netlists and
writes the entries to ``build/chain_ends``. The sign-off configurations include
the committed copies, ``signoff/d2d_stripe.chain_ends.toml`` and
``signoff/d2d_rx.chain_ends.toml``, and CI fails when they differ from what the
current stitch gives. After a new stitch the files from ``build/chain_ends``
are copied into ``signoff/``. In the current layout these are chains 6 and 7 of
each partition (chains 6, 7, 14, 15, 22, 23, 30 and 31 at the top) and chain 39.

Capture, with ``scan_mode`` = 1 and ``scan_en`` = 0, is timed in the ``shift``
mode. Its constraints leave ``scan_en`` free, so the timer sees shift and capture
paths alike. With every domain on ``clk_core``, the functional crossings (repair
map into the repair stage, Gray pointers into their synchronizers, the datapath
reset, the bridge) become same-clock paths, timed for setup and hold. Hold between
domains is the risk. A forwarded leaf gets the edge through the clock mux and the
forwarded tree, about 1.5 ns at the slow corner, so if the mux were fed from the
end of the core tree, a flop across a crossing would capture the new value instead
of the old. The mux's test input is therefore fed from the partition's core clock
near its root, so both trees start from one point, and the crossings that still
miss hold get delay cells. The APB mux at the top is fed the same way.

Power
-----

A partition has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
supply pins, and TopMetal1 straps, which are its supply pins. The top has
TopMetal2 straps over the whole die, joined to every partition's TopMetal1 pins,
and Metal1 rails with TopMetal1 straps in its own regions. The top is fed at
points on its TopMetal2 straps every 200 um.

The two levels' drops add, so the 3% static IR drop limit is split into 1.5% in a
partition and 1.5% at the top, counted from the feed points.

RTL freeze
----------

The RTL was frozen at commit 84a55c5. The design is built, laid out and signed
off from that RTL, and the commits up to 75f5eed change only the testbench, the
constraints, the layout scripts and the documents. Any further RTL change must
name, in its commit, the report, review finding or failing test that calls for
it, and be listed here.

Two faults were known at the freeze, both found by testbench runs that failed
and were kept out of the regular list. If a forwarded clock stopped while the
sequencer waited for ``CONFIRM`` (run ``dead_clock``), the sequencer's poll of
the lane lock status never returned, because that status is read through the
stopped domain, so ``LOCK_TIMEOUT`` never marked the group failed, and every
later APB access waited behind the hung one. If a forwarded clock stopped for
150 cycles in mission traffic (run ``clock_stop``), the deskew FIFO's assertion
on the synchronized read pointer fired, since the pointer moved several codes
across the stop.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reason
     - change
   * - run ``dead_clock``: the lock poll and then the APB bridge hang
     - Forwarded-domain reads in a partition end with 0 in the 51st core cycle
       after ``cfg_sel``,
       the cfg master reports a request that took 32 cycles or more as not
       answered (``apb_pslverr``), and the APB half ends a transfer by its
       129th access cycle. Late answers are discarded at each level (APB
       register bank above).
   * - run ``clock_stop``: the FIFO's pointer-step assertion fires
     - A forwarded clock monitor clears the group's datapath on a stop of 16
       core cycles and counts it, and the assertion is made one edge late and
       skipped across a gap (Forwarded clock stop).
   * - aligner stall when a lane stops delivering words in a line (weakness
       listed at the freeze)
     - Line time-out of 24 cycles in the aligner, with the partial line
       dropped and counted and realignment on the next start code.
   * - ``DROP_FULL`` not reached by any run (weakness listed at the freeze)
     - No change. The logic is live, and the sequence that reaches it is given
       under Top operation.
   * - runs ``sweep_stop_first``, ``sweep_stop_middle`` and
       ``sweep_stop_last``: a forwarded clock that stops during the tap sweep
       holds the sequencer
     - The wait for each check window ends after 255 core cycles, counted on
       the lock timer. A group whose window has not ended is failed, its pass
       vectors are written 0 from that tap on, it gets no REPAIR write, and
       training completes with the other groups.
   * - run ``release_drop`` (``tests/release_drop``): an SRAM read starts on
       ``lb_release`` when ``lb_drop`` wins the same cycle
     - The release's read enable is gated with ``lb_drop``, and an assertion
       in the line buffer checks that no read starts in that cycle.
   * - runs ``stale_lines`` and ``stale_packed``: after a few headers with
       numbers far from the other three on one stripe, the other three keep
       stale lines in full buffers and no line leaves until the sensor pauses
     - The realignment time-out counts through drops by the number rules and
       drops only the lines held when it fires (Top operation).
   * - runs ``header_ahead``, ``header_behind`` and ``skew_header``: a header
       3 ahead on one stripe is taken as a lag, and the stripe ahead collects
       more lines than its SRAMs hold. Taking a stripe that holds fewer lines
       than it is behind as proof of a wrong number instead drops correct
       lines after a header that is too low and after lines lost by a group
       that runs over a line time ahead
     - An advance of the newest complete lines of 3 or more drops the line ahead
       as wrongly numbered, and anything less is a lag (Top operation).
   * - runs ``header_two_high``, ``skew_three_high`` and ``header_one_high``:
       after a header 1 or 2 too high, or 3 too high on a group that runs
       over a line time behind, the others drop correct lines as a lag and
       the mislabelled line leaves beside the others' line of that number
     - The partition shows whether its oldest line starts a run, whether its
       next line follows it, and when it loses a line. A line is released or
       compared only once it is in sequence with the line before it,
       confirmed by the line after it, ends a run, or starts a run and agrees
       with the other three. A contradicted line is dropped, and the line
       that a stripe lacks is dropped on the others as a lag at once. The
       time-out holds while a line waits for its next header (Top operation).
   * - design review of that rule: a group that runs over a line time late
       and loses a line, a wrongly numbered first line of a frame on a late
       group, and a group 526 to 540 cycles late at a frame whose numbers
       start again all run out the time-out and lose correct lines
     - A line lost while the stripe holds none, and a contradicted first line
       of a run, stand in for a line that the stripe lacks, which the others
       drop at once, and the time-out waits while a line waits for its next
       header (Top operation).
   * - ``make clock-monitor-test`` and the ``header`` run with 20 ps of
       jitter: a forwarded clock whose edges meet the core's is reported as
       stopped
     - The clock monitor counts forwarded edges in a two-bit Gray code
       (Forwarded clock stop).
   * - ``make apb-reset-test``: an APB reset alone during a write makes the
       core write a value or an address that was never sent
     - The bridge's write flag, address and data have no reset and are loaded
       only as the request is raised (Resets).
   * - run ``stop_blip``: a forwarded clock that stops, gives two edges and
       pauses lets the core half leave the datapath clear before the FIFOs'
       write pointers are cleared, and a line is written from stale words
     - The forwarded half sends the acknowledge back two of its own edges
       after it takes the clear (Resets).
   * - runs ``realign_late_frame_end``, ``realign_wrong_then_lost``,
       ``realign_lost_then_wrong``, ``realign_late_frame_start`` and
       ``realign_early_lost_before_restart``: a line leaves beside another
       line's stripes after a wrong header at a frame's end on a late group or
       next to a lost line, and single lost lines at frame edges cost intact
       lines
     - Lost lines are counted at their places and filled from the others, a
       line that its own stripe cannot back is decided by the other three at
       its place once its own next header has come or its run has ended, and
       the partition pulses ``lb_lost`` for a line that finds no SRAM free
       (interface description, Realignment). Runs ``realign_start_pair``,
       ``realign_vanished_line`` and ``realign_fault_sweep`` cover the cases
       worked from the rule
   * - routed top with the larger controller: the core reset's release missed
       recovery at the ISP registers, and the shift mode's one-period bound
       from the reset port missed there as well
     - The functional constraints give the release two cycles to the stripe
       pipes, whose inputs are idle then (two assertions), and the first two
       pipe stages' pixel and CRC registers have no reset (Resets)
