Interface
=========

This page gives what is seen at the ports and registers of ``d2d_rx`` and of its
partition ``d2d_stripe``. It is the reference for the testbench and the reference
model. The units behind the ports are described in the specification.

Conventions
-----------

Every port is synchronous to ``clk_core`` unless a clock is named. Bits are
numbered from 0. A pulse is high for exactly one cycle of its clock. Registers
are 32 bits at the top and 16 bits in a partition. "W1" means that writing 1
starts an action and the bit reads 0. "W1C" means that writing 1 clears the bit.
"RC" marks a counter that any write clears. Reserved bits read 0 and ignore
writes, and a write to a read-only register is ignored without an error.

Top ports
---------

G is the group and S the stripe, 0 to 3 from west to east.

.. list-table::
   :header-rows: 1
   :widths: 28 6 16 50

   * - port
     - dir
     - clock
     - function
   * - ``phyG_rx_clk``
     - in
     - own
     - forwarded clock of group G, 150 MHz
   * - ``phyG_rx_data[51:0]``
     - in
     - ``phyG_rx_clk``
     - physical lane p on bits 2p+1 (first bit) and 2p, p = 0 to 25
   * - ``phyG_tap_ctrl[10:0]``
     - out
     - ``clk_core``
     - tap load command to the PHY (see Tap control)
   * - ``ispS_data[47:0]``
     - out
     - ``clk_core``
     - four pixels of stripe S, lowest column in bits 11:0
   * - ``ispS_valid``
     - out
     - ``clk_core``
     - ``ispS_data`` holds pixels
   * - ``ispS_sol``, ``ispS_eol``
     - out
     - ``clk_core``
     - first and last beat of a line, with ``ispS_valid``
   * - ``ispS_sof``, ``ispS_eof``
     - out
     - ``clk_core``
     - with ``ispS_sol`` of a frame-start line, with ``ispS_eol`` of a frame-end line
   * - ``clk_core``
     - in
     -
     - core clock, 150 MHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``apb_pclk``, ``apb_presetn``
     - in
     -
     - APB clock (50 MHz) and APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[13:0]``, ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB3 response
   * - ``irq``
     - out
     - ``apb_pclk``
     - level interrupt, high while any enabled interrupt bit is set
   * - ``scan_mode``, ``scan_en``
     - in
     - static, ``clk_core``
     - test mode select and scan shift enable, 0 in functional use
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - ``clk_core``
     - scan chains. Chains 8G to 8G+7 run through partition G, chains 32 to 39 through the top

All four stripes of one line leave on the same cycle. ``ispS_data`` and the
flags are 0 while ``ispS_valid`` is low.

Output delays (``phyG_tap_ctrl``, ``ispS_*``, ``apb_prdata``, ``apb_pready``,
``apb_pslverr``, ``irq``) count from the mean arrival of the clock at the
block's registers, not from the clock port. The capture clocks of the PHY and
the ISP must arrive with the same latency, which the integration notes give.

Pins on the north edge follow the PHY's bump order above each partition:
lanes 0 to 12 (bit 1 then bit 0), the forwarded clock, lanes 13 to 25, then
``phyG_tap_ctrl`` bits 10 down to 0, west to east, at a 20.16 um pitch. The
ISP channels sit at the center in order 0 to 3, each with ``valid``, ``sol``,
``eol``, ``sof`` and ``eof`` followed by data bits 0 to 47, west to east.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 6 16 50

   * - port
     - dir
     - clock
     - function
   * - ``phy_rx_clk``, ``phy_rx_data[51:0]``
     - in
     - ``phy_rx_clk``
     - as at the top
   * - ``phy_tap_ctrl[10:0]``
     - out
     -
     - ``trn_tap_cmd`` delayed by two register stages
   * - ``out_data[47:0]``, ``out_valid``, ``out_sol``, ``out_eol``, ``out_sof``, ``out_eof``
     - out
     -
     - stripe output, as ``ispS_*``
   * - ``out_crc[15:0]``
     - out
     -
     - received CRC of the line being read, valid while ``out_valid`` is high
   * - ``lb_release``
     - in
     -
     - pulse: start reading the oldest complete line
   * - ``lb_drop``
     - in
     -
     - pulse: discard the oldest complete line
   * - ``lb_count[2:0]``
     - out
     -
     - complete lines held and not yet released or dropped, 0 to 4
   * - ``lb_line[9:0]``
     - out
     -
     - line number of the oldest complete line, valid when ``lb_count`` is not 0
   * - ``lb_run_start``
     - out
     -
     - the oldest complete line starts a run (Realignment), valid when ``lb_count`` is not 0
   * - ``lb_lost``
     - out
     -
     - pulse: the line being written was dropped for a header without a majority or as a partial line, or a line found no SRAM free
   * - ``lb_next_valid``
     - out
     -
     - the line after the oldest complete line is complete, or is being written and has taken its header
   * - ``lb_next_follows``
     - out
     -
     - that line's number is the oldest's plus one modulo 1024, valid when ``lb_next_valid`` is high
   * - ``lb_busy``
     - out
     -
     - a line is being read
   * - ``trn_tap_cmd[10:0]``
     - in
     -
     - tap command, passed to ``phy_tap_ctrl``
   * - ``trn_check``
     - in
     -
     - pulse: run one PRBS check window on all 26 lanes
   * - ``trn_pass[25:0]``
     - out
     -
     - result of the last window, one bit a physical lane, stable from ``trn_done``
   * - ``trn_done``
     - out
     -
     - pulse: the window started by ``trn_check`` has ended
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[15:0]``
     - in
     -
     - register request, one pulse of ``cfg_sel`` a request. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are taken in the cycle of the pulse only
   * - ``cfg_rdata[15:0]``, ``cfg_ready``
     - out
     -
     - pulse of ``cfg_ready`` ends the request, with read data
   * - ``cfg_irq``
     - out
     -
     - level, high while an enabled partition interrupt bit is set
   * - ``clk_core``, ``rst_core_n``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - as at the top. Chains 0 to 5 are on ``clk_core``, 6 and 7 on the forwarded clock

Every partition output comes from a register and every input goes into a
register, so the same budgets serve all four instances.

Lane protocol
-------------

Each physical lane carries 2 bits per forwarded-clock cycle, first bit on the
odd data bit. A 12-bit word is sent most significant bit first and takes 6
cycles. Word boundaries do not have to line up with cycles.

.. list-table::
   :header-rows: 1

   * - phase
     - lane content
   * - training sweep
     - PRBS7, s[n] = s[n-6] XOR s[n-7], free running on every lane
   * - alignment
     - the alignment word 0x5A3, repeated
   * - mission
     - lines of 45 words, and the idle word 0x000 between frames

A line on logical lane i (0 to 23) of a stripe:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - start code 0xFFF
   * - 1
     - header: line type in bits 11:10, line number modulo 1024 in bits 9:0
   * - 2 to 43
     - pixel of column i + 24k for word 2 + k, k = 0 to 41
   * - 44
     - trailer: lane 0 carries CRC bits 15:8, lane 1 CRC bits 7:0, in bits 7:0 with bits 11:8 zero. Other lanes send 0x000

Line types are 0 (ordinary line), 1 (first line of a frame), 2 (last line of a
frame) and 3 (never sent, since it could form 0xFFF). Pixel values 0x000 and
0xFFF are never sent. Lines of one frame follow each other with no gap and
carry consecutive numbers, modulo 1024.

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no final
XOR, no reflection) over the stripe's 1,008 pixels in column order, each
pixel taken as 12 bits, most significant bit first.

Column-shift repair. With failed physical lanes given by the repair map, logical
lane i is the i-th physical lane, counting from 0, that is not in the map. With
no failed lane, physical lanes 24 and 25 are unused. The sensor applies the same
mapping.

Tap control
-----------

``phyG_tap_ctrl`` bit 10 is a load strobe, bits 9:5 a lane (0 to 25, or 31 for
every lane) and bits 4:0 a tap. The PHY loads the tap on every ``clk_core``
cycle in which bit 10 is high. Bits 9:0 are held between strobes.

Stripe output timing
--------------------

A released line leaves as 252 consecutive beats with ``ispS_valid`` high on all
four stripes together. Beat b carries columns 4b to 4b+3. The first beat leaves
7 cycles after the top decides to release the line (see Latency below), and no
more than 9.

Top register map
----------------

The APB byte address ``apb_paddr[13:0]`` is split into 1 KB windows. Bits 1:0
are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - window
   * - 0x0000 to 0x03FF
     - top registers
   * - 0x0400 to 0x07FF
     - pass-map SRAM, word n at 0x0400 + 4n
   * - 0x0800 + 0x400 G
     - partition G registers, register r at 4r, data in bits 15:0
   * - 0x1800 to 0x3FFF
     - none: the transfer ends with ``apb_pslverr``

Top registers:

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0xD2D00001
   * - 0x004
     - CTRL
     - W1
     - [0] TRAIN_START sets DP_RESET in every group and starts training. [1] CONFIRM: software has loaded the repair maps into the sensor
   * - 0x008
     - TRAIN_CFG
     - RW
     - [4:0] MIN_WIDTH, narrowest passing run of taps, reset 6. [15:8] SETTLE, core cycles after a tap load, reset 16. [31:16] LOCK_TIMEOUT, core cycles, reset 4096
   * - 0x00C
     - TRAIN_STATUS
     - RO
     - [2:0] state: 0 idle, 1 sweep, 2 centering, 3 waiting for CONFIRM, 4 aligning, 5 done. [7:4] group failed. [11:8] group running (datapath reset released by the sequencer). TRAIN_START clears [7:4], [11:8] and the REPAIR_MAP registers
   * - 0x010
     - IRQ_STATUS
     - W1C
     - [0] maps ready. [1] group failed. [2] training complete. [3] realignment time-out. [4] line number mismatch. [11:8] CRC error on stripe S. [15:12] partition S interrupt (read only, follows ``cfg_irq``)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - one bit for each IRQ_STATUS bit, reset 0
   * - 0x018 + 4G
     - REPAIR_MAP_G
     - RO
     - [4:0] failed lane A, [5] A valid, [12:8] failed lane B, [13] B valid, [16] group failed, [21:17] failed lanes found. A is the lowest failed lane and B the next. A group failed in the sweep or with more than two failed lanes shows its two lowest with their valid bits and gets no REPAIR write
   * - 0x030
     - LATENCY
     - RO
     - [3:0] cycles from the last release decision to the first output beat, [11:8] largest since reset
   * - 0x034
     - LINES_RELEASED
     - RC
     - lines released, one count for each release of all four stripes, 16 bits, saturating. Any write clears it
   * - 0x038
     - LINES_MISMATCH
     - RC
     - lines dropped by the number rules, 16 bits. Any write clears it
   * - 0x03C
     - LINES_TIMEOUT
     - RC
     - lines dropped by the time-out rule, 16 bits. Any write clears it
   * - 0x040 + 4S
     - CRC_GOOD_S
     - RC
     - lines of stripe S with a matching CRC, 16 bits. Any write clears it
   * - 0x050 + 4S
     - CRC_BAD_S
     - RC
     - lines of stripe S with a wrong CRC, 16 bits. Any write clears it

Offsets in the top window that are not listed end with ``apb_pslverr``.

Pass-map SRAM words (256 x 32):

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 4t + G, t = 0 to 31
     - [25:0] pass vector of group G at tap t, one bit a physical lane
   * - 128 + 32G + p, p = 0 to 25
     - [4:0] center tap, [9:5] first tap of the widest run, [15:10] width of that run (0 to 32), [16] lane failed. A lane with no passing tap reads width 0, first tap 0 and center 0, and is failed unless MIN_WIDTH is 0
   * - others
     - free, written by APB only

Partition registers (``cfg_addr``, 16 bits):

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - RW, W1
     - [0] DP_RESET, the group's datapath reset, reset 1. [1] ALIGN_RESTART (W1) clears every word aligner and starts a new search. [2] COUNT_CLEAR (W1) clears the counters, the PRBS error counts and STATUS[1]
   * - 0x01
     - STATUS
     - RO
     - [0] datapath reset in effect in both clock domains (see Forwarded clock stop). [1] a REPAIR write was refused. [2] the aligner is holding start codes. [3] the forwarded clock is stopped (see Forwarded clock stop)
   * - 0x02
     - REPAIR
     - RW
     - [4:0] failed lane A, [5] A valid, [12:8] failed lane B, [13] B valid. Written only while STATUS[0] is 1. The sequencer writes it with REPAIR_MAP_G[13:0]
   * - 0x03, 0x04
     - LOCKED_LO, LOCKED_HI
     - RO
     - word alignment locked, physical lanes 15:0, then 25:16 in bits 9:0
   * - 0x05, 0x06
     - LOST_LO, LOST_HI
     - W1C
     - loss of lock, logical lanes 15:0, then 23:16 in bits 7:0
   * - 0x07, 0x08
     - MISSING_LO, MISSING_HI
     - RO
     - logical lanes without a start code at the last aligner flush, or without a word at the last line time-out
   * - 0x09
     - LINES
     - RO
     - lines written to the line buffer, saturating
   * - 0x0A
     - DROP_FULL
     - RO
     - lines dropped because no SRAM was free
   * - 0x0B
     - DROP_HEADER
     - RO
     - lines dropped for a header without majority
   * - 0x0C
     - FLUSHES
     - RO
     - aligner flushes
   * - 0x0D
     - DROP_RELEASE
     - RO
     - lines discarded by ``lb_drop``
   * - 0x0E
     - IRQ_STATUS
     - W1C
     - [0] loss of lock, [1] aligner flush, [2] header drop, [3] buffer-full drop, [4] forwarded clock stop, [5] line time-out
   * - 0x0F
     - IRQ_ENABLE
     - RW
     - one bit for each IRQ_STATUS bit, reset 0
   * - 0x10
     - SWEEP_TAP
     - RO
     - [4:0] tap of the last command with lane 31
   * - 0x11
     - CLOCK_STOPS
     - RO
     - forwarded clock stops detected
   * - 0x12
     - LINE_TIMEOUTS
     - RO
     - line time-outs of the aligner
   * - 0x13
     - DROP_PARTIAL
     - RO
     - lines dropped while the line buffer was writing them, by a forwarded clock stop or a line time-out
   * - 0x20 + p
     - PRBS_ERRORS_p
     - RO
     - [7:0] PRBS mismatches on physical lane p since the last reset or COUNT_CLEAR, counted on every received bit from the seventh forwarded cycle after a reset (in mission traffic too), saturating at 255
   * - 0x40 + p
     - EYE_p
     - RO
     - [4:0] tap where the lane last went from fail to pass, [5] such a tap was seen, [12:8] tap where it last went from pass to fail, [13] such a tap was seen, [14] passed at the last window. A change is logged with the tap of the window whose result differs from the one before. Before the first window after a reset the lane counts as failing, so a pass in that window logs a fail-to-pass tap. Every field is 0 after a reset until a window sets it
   * - 0x60 + p
     - ALIGN_p
     - RO
     - [3:0] bit offset 0 to 11, [4] locked

Unlisted partition addresses read 0 and ignore writes. Counters are 16 bits
and saturate, and COUNT_CLEAR clears all eight (LINES to DROP_RELEASE and
CLOCK_STOPS to DROP_PARTIAL).

PRBS_ERRORS, EYE, ALIGN, LOCKED_LO and LOCKED_HI are held in the forwarded
domain, so a read of them needs the forwarded clock (see Register access
time-outs).

Operation
---------

Training. After TRAIN_START the sequencer loads tap t on every lane of every
group (lane 31), waits SETTLE cycles and runs one check window with
``trn_check``, for t = 0 to 31. A window is 128 forwarded cycles. A lane passes a
window when no received bit differs from the XOR of the bits 6 and 7 before it
and no 7 zeros follow each other. Each group's pass vector goes to the pass map.
The sequencer then finds for each lane the widest run of passing taps, the
lowest one first on a tie (runs do not wrap from tap 31 to tap 0), loads its
center (first tap plus half the width, rounded down) and marks the lane failed
when the width is below MIN_WIDTH. A group with up to two failed lanes gets
them in its REPAIR register, and a group with more is failed (TRAIN_STATUS and
IRQ_STATUS[1]). The state becomes 3 and IRQ_STATUS[0] is set.

A group whose check window has not ended 255 ``clk_core`` cycles after
``trn_check``, as when its forwarded clock stops, is failed at once: its bit in
TRAIN_STATUS[7:4] rises, the sweep goes on with the other groups, and its pass
vectors read 0 from that tap on. It gets no REPAIR write, is left out of the
lock poll and keeps DP_RESET, and training completes with the other groups.

Software then loads the repair maps into the sensor and has it send alignment
words, and sets CONFIRM. The sequencer writes ALIGN_RESTART to every group,
waits until every lane in use in each good group is locked or LOCK_TIMEOUT has
passed, marks a group whose lanes did not all lock as failed, clears DP_RESET in
every good group in the same cycle, sets IRQ_STATUS[2] and goes to state 5.
Software then starts mission traffic.

Word alignment. An aligner locks when it has seen the alignment word 4 times in
a row at the same bit offset, 12 bits apart, and then holds that offset until
ALIGN_RESTART.

Deskew and lines. Each logical lane's FIFO discards words until a start code
reaches its head, and holds it there. When all 24 hold a start code, the lanes
are read together. A line whose header copies have no value shared by at least
13 of the 24 is dropped and counted. If some lanes show a start code and others
do not within the tolerated skew (6 x ``DESKEW_DEPTH`` - 9 cycles, 87 at
depth 16), every lane is flushed to its next start code, the missing lanes
are logged and the flush is counted. After a
line that is not the last of a frame, a logical lane whose next word is not a
start code is flagged in LOST. This is judged once every lane holds its next
word, so a lane whose next word comes only after the others' start codes have
been flushed is logged in MISSING by that flush, not in LOST.

Line time-out. Inside a line the 24 lanes are read together once every 6
cycles. If 24 ``clk_core`` cycles pass after the start code of a line has been
read and before its trailer, with no set of words read, the aligner gives up
the line. LINE_TIMEOUTS counts it and IRQ_STATUS[5] is set, MISSING is loaded
with the lanes that had no word at that moment, and the line is dropped and
counted in DROP_PARTIAL if the line buffer was writing it. Every lane then
discards words until its next start code, as after a flush.

Line buffer. A complete line stays in its SRAM until it is released or dropped.
``lb_release`` with ``lb_count`` not 0 and ``lb_busy`` low starts reading the
oldest line: ``lb_busy`` is high from the next cycle for 252 cycles and
``lb_count`` falls by one in that next cycle. ``lb_drop`` with ``lb_count`` not
0 discards the oldest complete line. ``lb_line``, ``lb_run_start``,
``lb_next_valid`` and ``lb_next_follows`` change in the same cycle as the
``lb_count`` that they go with, and ``lb_next_valid`` rises two cycles after
the header of a line being written is taken. ``lb_lost`` pulses once for each
line that DROP_HEADER, DROP_PARTIAL or DROP_FULL counts. When both arrive in one cycle, only the
drop is carried out, and ``lb_busy`` stays low. A release while busy, or with
no complete line, is ignored. A line takes its SRAM when its start codes are
read, and it counts as being written (for DROP_PARTIAL) from then until its
trailer, or until it is dropped for its header. A line that finds no SRAM free (four lines held,
or three held and the fourth being read) is dropped and counted in DROP_FULL,
and not in DROP_HEADER or DROP_PARTIAL, whatever its header.

Forwarded clock stop. Each partition watches its forwarded clock from the core
domain. When no forwarded edge has been seen for 16 ``clk_core`` cycles, the
clock is taken as stopped: STATUS[3] is set, CLOCK_STOPS counts once and
IRQ_STATUS[4] is set. A line that the line buffer was writing at that moment is
dropped and counted in DROP_PARTIAL. The group's datapath is then cleared
exactly as by DP_RESET (repair stage, both halves of every deskew FIFO, aligner,
assembler), while DP_RESET itself keeps its value. The clear stays in effect
until forwarded edges are seen again, which clears STATUS[3], and until the
forwarded half has acknowledged the clear, and lasts at least 8 ``clk_core``
cycles. Words that arrive from the restart until the forwarded half leaves the
clear, about 14 forwarded cycles, are discarded, and no word received before the
stop is read after it. After that every lane
discards words until a start code, so the group realigns on the next line that
starts on all 24 lanes. Complete lines in the buffer are kept. A shorter stop
is not detected. The FIFOs ride through it, because the sensor's lanes stop
with the clock, and it only adds to the start skew of a line that it delays.

STATUS[0] shows the reset as it stands in both domains, whether DP_RESET or a
stop holds it. A stop that comes while the datapath reset is in effect keeps
STATUS[0] at 1 until forwarded edges are seen again, since the forwarded half
cannot leave the reset without its clock. REPAIR writes are carried out during
such a stop, and a DP_RESET cleared during it takes effect only once the clock
is back. A stop that comes while the datapath runs leaves STATUS[0] at 0, and a
DP_RESET set during it sets STATUS[0] only once the clock is back and the
forwarded half has acknowledged the reset.

Register access time-outs. No access waits without bound:

- A read of a forwarded-domain register (PRBS_ERRORS, EYE, ALIGN, LOCKED) that
  the forwarded domain does not answer ends with ``cfg_ready`` and
  ``cfg_rdata`` 0 in the 51st ``clk_core`` cycle after its ``cfg_sel`` pulse.
  The next such read waits for the late answer to arrive before it is sent to
  the forwarded domain, and the late answer itself is discarded. The 51 cycles
  count for the whole read, the wait included.
- At the top, a partition request whose ``cfg_ready`` comes 32 or more
  ``clk_core`` cycles after it was issued counts as not answered. An APB access
  that it serves ends with ``apb_pslverr``, a read with ``apb_prdata`` 0. A
  sequencer request reads 0 on that group, so the lock poll sees no lane
  locked there and LOCK_TIMEOUT then fails the group.
- An APB transfer ends by its 129th access cycle (the cycles with ``apb_psel``
  and ``apb_penable`` high, the one with ``apb_pready`` included). One that the
  core has not answered by its 127th ends with ``apb_pready`` and
  ``apb_pslverr`` in its 128th, and ``apb_prdata`` is 0. The bridge then
  withdraws its request, and a write may or may not have taken effect. One
  whose acknowledge the APB half sees in its 127th access cycle ends with the
  core's answer and no error in its 129th. An acknowledge that arrives after
  the time-out is ignored. The bridge starts no new request until 4
  ``apb_pclk`` cycles after the time-out and until the core shows neither busy
  nor acknowledge, so a late answer can never complete a later transfer. A
  transfer that waits for this keeps its own 129-cycle bound.

A group whose forwarded clock is stopped therefore answers every core-domain
register, ends a read of a forwarded-domain register with ``apb_pslverr`` after
about 60 ``clk_core`` cycles, and fails training: in the sweep if it stops
there, and at LOCK_TIMEOUT if it stops after the sweep and before CONFIRM.

Realignment. The top keeps for each stripe a kept number, the number of the
last line that the stripe gave up by a release or a drop, and notes whether the
number is backed, which it is when that line's number was checked by the rules
below (no number after ``rst_core_n``). Stripes whose kept numbers are equal, or
which all keep none, are at the same place, and their oldest complete lines
are copies of one sensor line.

A line that the partition loses (``lb_lost``) takes a place as well. The top
puts it after the complete lines that the stripe holds when the pulse arrives,
not counting a line whose release or drop has already gone out, and two or three
lost lines in a row go together. Once the stripe has given those lines up, it
has a lost place after its kept number. The top places one such run of lost
lines behind the lines that a stripe holds, and a later run that is lost before
that one has been reached is not placed. While a stripe has a lost place, its
oldest complete line waits and is neither trusted nor contradicted.

A stripe's oldest complete line is judged as follows.

- It is in sequence when its number is the kept number plus one. A line in
  sequence is trusted.
- A line that is not in sequence and whose kept number is backed is open,
  whether or not it starts a run.
- Any other line that is not in sequence (no number kept, or one not backed) is
  trusted when the stripe's next line carries its number plus one (confirmed).
  When the next line carries another number, it is contradicted if it does not
  start a run, and open if it does. It is open as well when it has been the
  stripe's only complete line for 48 consecutive ``clk_core`` cycles with no
  next line's header taken in them (it ends a run).
- A line waits for its next header or the end of its run while it is not in
  sequence, is not contradicted, and has neither.
- An open line is trusted when the other three stripes are at its place and
  their oldest lines carry its number and are trusted or open. It is
  contradicted when it does not wait and the other three are at its place with
  oldest lines that are trusted or open and carry one number among them that
  is not its own.

A line starts a run when its start code is read 24 ``clk_core`` cycles or more
after the last trailer that the aligner read (that of a line dropped for its
header or for DROP_FULL included), or when it is the first line after
``rst_core_n``, a datapath clear or a line time-out. The next line is the second
complete line, or the line being written once its header has been taken.

When a stripe gives a line up, its kept number changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 14 16

   * - line given up
     - kept number afterwards
     - backed
     - the stripe lacks
   * - released
     - its number
     - yes
     - nothing
   * - dropped as a lag at the first place that another stripe lacks
     - the first number that the other stripe lacks
     - as that stripe's
     - nothing
   * - dropped as a lag otherwise
     - its number
     - if trusted
     - nothing
   * - contradicted while open
     - the number that the other three carry
     - unless confirmed or carrying that number plus one
     - that number
   * - contradicted, with no kept number
     - none, and the stripe has a lost place
     - no
     - nothing
   * - contradicted otherwise
     - the kept number plus one
     - no
     - that number
   * - dropped by step 2 as the one that differs from three
     - the number that the three carry
     - yes
     - that number
   * - dropped by step 2 otherwise
     - its number
     - if a lag
     - nothing
   * - dropped by the time-out
     - its number
     - no
     - nothing

A stripe lacks the numbers that the table gives, up to three in a row that end
at its kept number, until a row that lacks nothing sets its kept number again.
It lacks their places as well: a stripe whose kept number is the one that the
lacking stripe kept before it began to lack holds the first lacked line, and no
other. A
stripe whose oldest line is trusted by confirmation also lacks its kept number
plus one. A lost place is filled from another stripe at the same place
that has no lost place and whose oldest line is not contradicted. That stripe
drops its line as a lag, and each stripe with a lost place at that place takes
the line's number as its kept number, backed if the line was trusted, and lacks
it. Where a trusted and an open line fill the place in one decision, the trusted
line's number is taken. Where all four stripes have a lost place after the same
kept number, each gives the place up, and the kept number moves on by one and
is not backed.

With no stripe busy, the top takes the first of these that applies:

1. Each stripe whose oldest line is contradicted drops it. Each stripe whose
   oldest line carries a number that another stripe lacks, stands at a place
   that another stripe lacks, or fills another stripe's lost place, drops it (a
   lag). These drops need neither all four stripes nor trust, and go out
   together as soon as they are seen.
2. When all four stripes hold a trusted line, their numbers are compared modulo
   1024, with a stripe's count being its ``lb_count``:

   - all four equal: all four are released in the same cycle;
   - if no pair is more than 3 apart, stripe i's advance over stripe j is
     d + count i - count j for each pair in which i's line is d lines ahead of
     j's. If some advance is 3 or more, each stripe i with such an advance
     drops its line;
   - if no pair is more than 3 apart and every advance is 2 or less, each
     stripe behind the most advanced line drops its line (a lag);
   - if three stripes agree and one differs by more than 3 in either
     direction, that one drops its line;
   - otherwise (no three agree and some pair differs by more than 3) every
     stripe drops its oldest line.

3. Otherwise no decision is due, and the top waits.

Each line dropped by these rules counts once in LINES_MISMATCH, so a drop in
all four stripes adds 4, and sets IRQ_STATUS[4]. After each decision the top
waits until the partitions' status shows it before deciding again. The top
counts the cycles in which at least one stripe holds a complete line, and starts
the count again at each release and lag drop, when the drops of a time-out are
done, and in each cycle in which no stripe holds a line. When the count reaches
540 cycles (two line times), no decision is due, and no stripe's oldest line
waits for its next header or the end of its run while all four hold a line,
each stripe drops, one at a time, the lines that it held at that moment, and
keeps lines completed meanwhile. At that moment every kept number stops being
backed, and lost places and placed lost lines are cleared. LINES_TIMEOUT counts
these drops and IRQ_STATUS[3] is set. Output resumes with the next line that all
four hold.

A line therefore leaves on the ISP outputs only with all four stripes at one
place carrying one line number. With faults on one group only, in one line or
in two consecutive lines (a wrong number or a lost line, in any order), for a
group up to two line times early or late, only the faulty lines are lost. One
case is left: where no backed number is kept, in the first lines after
``rst_core_n`` or a time-out, two consecutive wrong numbers with the same
offset (say 0 and 1 on lines 1 and 2) look exactly like a group that holds one
line more than the others, and the second of them leaves beside the others'
line of its number. Faults on two groups at one place and three or more faulty
lines in a row can cost more lines and can fall to the time-out. Where a backed
number is kept, a line that vanishes without ``lb_lost`` (a start code lost on
the link, or a line cut by a datapath clear or a line time-out) costs the line
after it as well. Where the vanished line is a frame's last, or datapath clears
follow each other within a few lines, more lines go, up to a time-out.

CRC. For each stripe the top computes the CRC over the 252 output beats and
compares it with ``out_crc`` at the last beat. A match counts in CRC_GOOD_S, a
mismatch in CRC_BAD_S and sets IRQ_STATUS[8+S].

Latency. The release is decided in cycle 0, and the first beat is on the ISP
pins in cycle 7. LATENCY holds the count of the last line and the largest.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - APB access to the pass map while training is running (state 1 to 4)
     - the transfer ends with ``apb_pslverr`` and has no effect. The sequencer owns the SRAM
   * - APB access to a partition window while the sequencer uses the ``cfg_*`` bus
     - the sequencer's request goes first, the APB request follows. Both complete
   * - APB write to REPAIR while the sequencer writes it
     - carried out in that order, the APB value stays
   * - a REPAIR write while STATUS[0] is 0
     - ignored, STATUS[1] set
   * - any ``cfg_*`` access to a group in datapath reset
     - carried out. The registers are reset by ``rst_core_n`` only, and status of units in reset reads their reset value
   * - W1C write to IRQ_STATUS, or to LOST, in the cycle in which hardware sets the same bit
     - the bit stays set
   * - a counter write (clear) in the cycle in which hardware counts
     - the counter is 0 afterwards
   * - ``lb_release`` and ``lb_drop`` in one cycle
     - the drop only. The top's realignment controller never pulses both in one cycle, so only a partition can see this
   * - a line held up only by a forwarded clock stop
     - the line counts once, in DROP_PARTIAL. LINE_TIMEOUTS counts it as well when 24 cycles without a set read pass before the stop is detected (16 cycles after the last forwarded edge), as when the clock ran a few edges after a short pause
   * - a late answer to a partition read or to an APB transfer, after its time-out
     - discarded, and never taken as the answer to a later request
   * - TRAIN_START while training runs
     - ignored
   * - CONFIRM in a state other than 3
     - ignored

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 10 ``clk_core`` cycles (66.7 ns, more than 3 ``apb_pclk`` cycles)
     - Resets every register in both levels except the APB half of the bridge, asynchronously, and releases each clock domain through its own synchronizer, 2 cycles of that clock after the rising edge. Every group's DP_RESET is set. APB transfers that are open or start while it is low, and until 3 ``apb_pclk`` cycles after it rises, end at once with ``apb_pslverr``
   * - ``apb_presetn``
     - 2 ``apb_pclk`` cycles
     - Resets the APB half of the bridge and ``irq``. ``apb_pready`` is low while it is asserted. A core access already under way finishes in the core and its result is discarded. The core is not affected
   * - DP_RESET of group G
     - held by hardware for 8 ``clk_core`` cycles at least, and until the forwarded half has acknowledged
     - Clears the repair stage, both halves of every deskew FIFO, the lane aligner, the word assembler and a partly written line. PRBS checkers, eye logs, word aligners, complete lines in the buffer and the registers keep their state. No line is written while it is in effect

Every input that starts a transfer (``lb_release``, ``lb_drop``, ``trn_check``,
``cfg_sel``, APB) is ignored while the logic behind it is in reset.
