# Svendborgsund-D2D

Svendborgsund-D2D is the die-to-die pixel receiver on the logic die of a
stacked 12-megapixel, 180 frame/s image sensor. Four groups of 26 lanes (24
data, 2 spare) each bring one 1,008-column stripe of a line at 2 bits per
forwarded-clock cycle. The receiver trains the lanes, aligns bits and words,
repairs around up to two failed lanes per group, deskews the lanes into the
core clock, buffers each stripe's lines in SRAM and hands the four stripes to
the ISP in lockstep, 16 pixels per core cycle. It is built in IHP SG13G2 at
150 MHz as a top, `d2d_rx`, over four copies of one hardened partition,
`d2d_stripe`.

![layout](doc/layout.png)

The routed die, 5,280 x 1,323 um (release 1.5, layout of commit d62a1ab): the
four partitions in a row under their PHY groups, the south band with the
top's logic and the buses to the center, and the center column that takes the
four stripes north to the ISP pins. The partition's own picture is in
[doc/partition.png](doc/partition.png).

## Targets and results

Figures come from `make signoff` in a fresh clone of commit d62a1ab with an
empty build folder and an empty HOME (release 1.5 run record), unless the
last column names another run. "Sign-off" means the sign-off command's own
figure. Flat timing and the clock report are the project's scripts on both
routed levels, read with the parasitics that the sign-off command extracts.
Figures at the top that rest on the partition's timing view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner setup | 150 MHz | sign-off: partition +0.091 ns, top +0.388 ns (with the partition's views); flat +0.167 ns | sign-off runs, flat timing |
| hold, every corner and mode | no negative slack | sign-off: partition +0.098 ns, top +0.124 ns; flat +0.063 ns (fast) | same |
| shift mode (25 MHz) | no negative slack | flat setup +0.850 ns, hold +0.063 ns | flat timing |
| core skew, both levels, SRAM clock pins in | at most 0.7 ns | 0.488 ns slow, 0.228 ns fast | clock report |
| core insertion from the block clock port | at most 5.1 ns | at most 2.662 ns slow | clock report |
| forwarded-clock skew per domain | at most 0.5 ns | 0.416 ns slow, 0.183 ns fast | clock report |
| hold buffers | under 2% of cell area | partition 0.99%, **top 3.31% (missed, see Open)** | clock report |
| one set of partition budgets in all four instances | every port within its budget | all met, least margin 0.024 ns (an input, hold side, fast, shift) | flat timing |
| release of a line to its first output pixel | at most 9 cycles | 7 cycles | testbench workload run, both sign-off runs |
| pixels per cycle within a line, all four stripes | 16 | 16.00; 15.02 sustained over back-to-back lines | same |
| starting utilization | 62% | partition 62.3% | first placement (2749dd4) |
| outline | under 7 mm2, about 4:1 | 5,280 x 1,323 um, 6.99 mm2, 3.99:1 | top sign-off (die area goal) |
| channels between partitions | at most 40 um | 20.16 um | floorplan check |
| routing layers | partition to Metal5, top to TopMetal1 | held by the floorplan check | floorplan check |
| static IR drop | 1.5% per level | partition 0.10%; top 0.56% | sign-off runs |
| slew, capacitance, fanout | the kit's and 0.75 ns data slew | met at both levels | sign-off runs |
| DRC and LVS | no violation | partition and top clean | sign-off runs |
| partition size | 30,000 cells planned | 28,551 cells at `DESKEW_DEPTH` = 16 | partition sign-off |
| top size | 16,000 cells planned | 16,796 cells, buffers and ties aside | top sign-off |
| SRAMs | 16 of 256x48, one of 256x32 | 17 placed, in the merged GDS | hand-off check (release 1.4) |

## Status

Release 1.5 is the design laid out again with one RTL mend of the realignment
controller. Release 1.4 still took a line number as true where no line of its
own stripe backed it: a line that ended a run was trusted whatever it carried,
and a line lost while the stripe held a complete line left no mark. After a
wrong header at a frame's end on a group that runs late, or a wrong header
next to a lost line, a line left on the ISP outputs with one stripe's pixels
from another sensor line. The controller now follows each stripe's place in
the stream of lines: it counts lost lines at their places (the partition also
pulses `lb_lost` for a line dropped at DROP_FULL), fills a stripe's lost place
with the other stripes' line there, and puts every line that its own stripe
cannot back to the other three stripes at its place, once the line's own next
header has come or its run has ended. A line leaves only with all four
stripes at one place carrying one number. The interface description
(Realignment) gives the rule and the specification (Top operation) explains
it. The [release 1.5 run record](runs/2026-12-27-release-1.5.rst) has the
failing tests before and after, the layout's trials and the sign-off lines.

Release 1.5 is not signed off: two items stay open. In a fresh clone of
commit d62a1ab with an empty build folder and an empty HOME, make built both
levels to GDS from the committed files and `make signoff` ran the sign-off
command at both levels and the project's own checks in 103 minutes. The partition gave SIGNOFF PASS
with 28 checks. The top gave SIGNOFF OPEN: 29 checks passed, DRC and LVS
clean, and its mutation check caught 25 of 30 drawn mutants where the bar is
26, the five survivors being those of release 1.2 (see Open). Of the project's
own checks, flat timing in both modes at both corners with every partition
budget met, the scan shift through all 40 chains, the four-state reset check,
the SRAM wells check and the spare-cell check passed; the clock report failed
on the top's hold-cell share (3.31%, limit 2.0%), with skew and insertion met.
The figures in the table above come from that run, and the record in
[runs/signoff.csv](runs/signoff.csv) was renewed by it. The top's release
run cannot pass while the pending rows stand. Commits after d62a1ab change
documents, records, testbench comments and one constraint comment, widen the
reference model's record of an early decision, and add two tests
(`realign_restart_place`, `realign_first_line_lost`) that catch the two
control mutants of the new logic that survived in that run. No layout result
changed: `make route` from commit c640cc4 gave final DEFs equal to the byte to
the sign-off clone's.

Releases 1.0 and 1.0.1 (layout of commit 0b5121f) stay signed off as their
sections below record. Release 1.1, a functional ECO on the routed layout
of release 1.0, passed its sign-off runs in a working build folder but was
never signed off from a clean checkout. Releases 1.2 (commit 01683c1), 1.3
(commit f741517) and 1.4 (commit 01adbe9) were not signed off, for the same
mutation bar as below, and release 1.5 replaces them.

Closed:

- The specification, the interface description, the review table and the
  integration notes, with the RTL changes after the freeze listed in the
  specification's RTL freeze section. The realignment rule by places, its
  table of kept-number moves and its worked cases stand in the interface
  description (Realignment) and the specification (Top operation); the
  review table holds rows P1 to P7, and the sentences that stated the
  two-fault and frame-start cases as limits are gone.
- The RTL at full size, both levels, with `DESKEW_DEPTH` = 16 and the mends
  of releases 1.1 to 1.5. In release 1.5 the first two stripe-pipe stages'
  pixel and CRC registers have no reset (the ISP registers keep theirs), and
  the functional constraints give the core reset's release two cycles to the
  stripe pipes, which two assertions on the pipes' idle inputs back
  (specification, Resets).
- The reference model and the self-checking testbench: twelve runs holding
  48 tests, the sign-off limit of runs. New in release 1.5:
  `realign_late_frame_end`, `realign_wrong_then_lost`,
  `realign_lost_then_wrong`, `realign_late_frame_start` and
  `realign_early_lost_before_restart` (the five inputs), and
  `realign_start_pair`, `realign_vanished_line` and `realign_fault_sweep`
  (cases worked from the rule), and after the sign-off run
  `realign_restart_place` and `realign_first_line_lost`, which catch the two
  control mutants of the new logic that survived it. Each fails on the RTL
  before its mend, or with its mutant.
  `realign_fault_sweep` passed with seeds 2 to 61 besides the regular seed.
  `make rtl-test` and `make four-state-test` pass 13 of 13 on d62a1ab.
- The partition: a whole sign-off run, SIGNOFF PASS (28 checks), setup
  +0.091 ns and hold +0.098 ns, coverage 99.50% of lines and 99.07% of
  branches, mutants 29 of 30 (all) and 19 of 20 (control), IR drop 0.10%,
  power 54.2 mW.
- The top: a whole sign-off run with every check but the mutation bar
  passing (29 checks): setup +0.388 ns and hold +0.124 ns with the
  partition's views, DRC and LVS clean, coverage 99.10% of lines and
  98.17% of branches, control mutants 18 of 20 (the two survivors, in the
  new logic, are caught by tests added after the run), gate-level
  simulation, power 253.1 mW, IR drop 0.56% and the die area goal
  (6.99 mm2).
- Flat timing across both levels passes in both modes at both corners
  (setup +0.167 ns, hold +0.063 ns), and every port of every instance meets
  the partition's one set of budgets, least margin 0.024 ns. The clock
  report's skew and insertion pass: core skew 0.488 ns, insertion 2.662 ns,
  forwarded skew 0.416 ns.
- The scan shift through all 40 chains, the four-state reset check on the
  RTL and the routed netlists, the SRAM wells check, the spare-cell check
  (72 and 74 clusters, 1.51% and 1.95% of cell area), the equivalence of the
  last netlist of each level with its RTL, and the early and floorplan checks
  pass.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed 19 of 19 steps
  on d62a1ab in 55 minutes, beside `make signoff` (its top mutation check also
  caught 25 of 30), and 19 of 19 on 811b85f, with the tests added after the
  sign-off run, in 59 minutes.

Open:

- signoff/pending holds two rows. `d2d_rx:mutants:all` stays with a reason that starts with `tool:`: the top's mutation check
  caught 25 of its 30 drawn mutants (bar 26) in the sign-off run and in CI.
  The five survivors are those of release 1.2, argued in the mutation record
  and the release 1.2 run record to change no pin under any input that the
  interface allows, and the sign-off command's proofs, which would replace
  such mutants, stop at its 20 s of CPU undecided at the top's size. The
  top's verdict is therefore SIGNOFF OPEN, not SIGNOFF PASS, and release 1.5
  is not released.
- `clock_report/hold_cells/d2d_rx`: the top's hold cells are 3.31% of its
  cell area against the 2.0% target (release 1.4: 1.54%). The hold repair at
  global routing meets 227 endpoints (worst -0.255 ns) where release 1.4 met
  100 (-0.059 ns), most on the paths from the partitions' outputs into the
  first stripe stage's registers and on scan hops into them, which sit on the
  side taps below the partitions; their clock arrives later after global
  routing than the clock tree's estimate. A hold margin in the post-route ECO
  and fewer reset loads on the pipes were tried (3.05 to 4.13% over five
  layouts); the cause in the side taps' routing is not mended, so the clock
  report fails and the top is not signed off on it either.
- The realignment rule's remaining cases, stated in the interface description:
  where no backed number is kept (the first lines after a reset or a
  time-out), two consecutive wrong numbers with one offset look like a group
  that holds one more line, and the second leaves beside the others' line of
  its number (found by reasoning, not run); a line that vanishes without
  `lb_lost` (a start code lost, a datapath clear, a line time-out) costs the
  next line as well, and at a frame's end or under datapath clears two lines
  apart more, up to a time-out (`lane_stop` keeps 3 lines where release 1.4
  kept 6; `reset_dp` 5); faults on two groups at one place, and three or more
  faulty lines in a row, can cost more lines and fall to the time-out. The
  time-out can still drop a line that completes on some stripes just before
  it fires.
- The reference model cannot order some decisions against the header timing
  or the time-out, and eight tests let it leave the split of drops between
  LINES_MISMATCH, LINES_TIMEOUT and DROP_RELEASE open; that allowance lasts to
  the end of the run line, so the model compares those counters in
  `buffer_full`, `late_first_line`, `header_behind` and `skew_header` no
  more. Their own checks of rows and counters stand, but `stale_lines` has no
  counter checks of its own. The regular runs use one seed; the bench's run
  lines take over the sign-off command's 40 s each. Older points: in the
  four-state simulator the kit's SRAM models print hold timing-check
  warnings in every run, and the bench's `split_tests` has a `ref` argument
  in a static function; in `stale_packed` the drop counters are checked only
  for their sums; the ISP checker's branch for a line released when none is
  expected is unreachable; the clock monitor's unit test uses the project's
  ideal synchronizer, and the APB reset test copies how `d2d_rx` connects the
  bridge and the register bank.
- Other weaknesses: the flow's final timing reads the nominal extraction,
  while sign-off and the post-route ECO take capacitance 12% up at the slow
  corner and down at the fast one, so the route gate in CI can judge slack
  differently from sign-off (the top's ECO now repairs hold once it is under
  0.05 ns in its own extraction, since the final report had put a scan-data
  hold path at -0.015 ns); the post-route ECO judges only the functional mode.
  The router's timer leaves nets that case analysis holds constant out of its
  slew reports (the ECO frees `scan_mode` for them), and the ECO's script
  repeats the functional constraints' `scan_mode` value. The H-tree's trunk
  buffers leave detailed routing with their supply pins unconnected and are
  joined only by the ECO stage's supply connection. In the collision checks
  SEED changes no timing, and the REPAIR case leaves one or two forwarded
  cycles out during the sweep in most attempts.
- Not run on this layout: the release runs of both levels, `make handoff` and
  `make antenna-strict`.

## Release 1.5

Version 1.5 is the design laid out again with one RTL mend of the realignment
controller, and a test for each input that it mends, each failing before it:

- `realign_late_frame_end`: the last line of a frame numbered 1 or 2 too high
  on a group 59 or 70 words late. Before, the others dropped their correct
  copy and the mislabelled pixels left beside their next line (a mixed row,
  LINES_MISMATCH 8); now only that line is lost.
- `realign_wrong_then_lost`: a number 1 too high, then the next header without
  a majority. Before, a mixed row left; now the two faulty lines are lost.
- `realign_lost_then_wrong`: a header without a majority, then a line carrying
  the lost line's number. Before, a mixed row left; now the two faulty lines
  are lost.
- `realign_late_frame_start`: a group about a line time late loses the first
  line of a frame whose numbers start again, also on the first frame after a
  reset. Before, one or two more lines went to the time-out; now only the lost
  line is missing.
- `realign_early_lost_before_restart`: a group 57 words ahead loses the
  second-to-last line of a frame before a restart. Before, three more lines
  were lost; now only the lost line.

Three further tests came from the review of the new rule:
`realign_start_pair` (two wrong numbers with one offset at a frame's first
lines, which confirm each other), `realign_vanished_line` (a line whose start
code never arrives, so no `lb_lost`) and `realign_fault_sweep` (seeded cases of
one or two faults on a group early or late, at frame edges, with numbers that
go on or start again, and frames 0 to 100 idle words apart).

| step | result | time |
|---|---|---|
| `make signoff` in a fresh clone of d62a1ab, empty build folder and HOME, `SIGNOFF_FLAGS=--record` (the clone built both levels to GDS at f02ddc6 and was moved to d62a1ab, which changes only the testbench, its run list, documents and records, before the run; make rebuilt no layout stage) | partition SIGNOFF PASS with 28 checks, top SIGNOFF OPEN with 29 checks passed and the mutation bar open (25 of 30); flat timing, scan shift, reset check, SRAM wells and spare cells passed; clock report failed on the top's hold cells (3.31%) | 103 min |
| `.ci/run`, fresh clone of d62a1ab, empty HOME | 19 of 19 steps passed, top mutants 25 of 30 | 55 min, beside `make signoff` |
| `make rtl-test`, `make four-state-test`, working build at d62a1ab and 7c59a29 | 13 of 13 runs each | 10 min, 5 min |
| `realign_fault_sweep` with seeds 2 to 61, working build | 60 of 60 | |

The [release 1.5 run record](runs/2026-12-27-release-1.5.rst) has the
failing tests before and after, the layout's trials and the sign-off lines.

## Release 1.4

Version 1.4 is the design laid out again with one RTL mend of the realignment
controller, with a test for each input that it mends, each failing before it:

- `header_two_high`, `header_one_high`: a header 2 or 1 too high on one
  stripe, the groups within a few tens of cycles. Before, the other stripes
  dropped correct lines as a lag and the mislabelled line left beside their
  line of that number; now only that line is lost and 9 of 10 lines leave.
- `skew_three_high`: a header 3 too high on a group that runs 330 to 450
  cycles behind. Before, 7 lines left, one of them mixed; now 9 leave.
- From the review of the new rule: `late_lost_line` (a group that runs late
  loses a line, and a group in step loses two), `late_first_line` (a wrong
  number on the first line of a frame whose numbers start again, on a late
  group) and `skew_frame_start` (no fault, a group 526 to 535 cycles late).
  Each lost more lines than its own to the time-out under the first form of
  the rule.

Each partition has four new status outputs, which the integration notes list
with their budget, and the top registers them beside the others. The
specification (Top operation), the interface description (Realignment, Line
buffer, the partition's ports and the line format, which now says that lines
of a frame carry consecutive numbers) and the reference model state the rule;
the review table has the review's six findings. The layout flow's post-route
ECO now keeps the port buffers while it repairs setup, and the top's ISP
output registers aim 0.08 ns past the partitions' latest registers instead of
0.15 ns.

| step | result | time |
|---|---|---|
| `make signoff` in a fresh clone of 01adbe9, empty build folder and HOME, `SIGNOFF_FLAGS=--record` | passed as a whole; partition SIGNOFF PASS with 28 checks, top SIGNOFF OPEN with 29 checks passed and the mutation bar open (24 of 30); flat timing, clock report, scan shift, reset check, SRAM wells and spare cells passed | 182 min |
| `.ci/run`, fresh clone of 01adbe9, empty HOME | 19 of 19 steps passed | 62 min, beside `make signoff` |
| `.ci/run`, fresh clone of ed6ed74, empty HOME | 19 of 19 steps passed, top mutants 25 of 30 | 69 min |
| `signoff run signoff/d2d_rx.toml --only mutants`, working build at e4388d4 | 25 of 30 caught (survivor 2 caught by `early_lost_line`), bar 26 | 45 min |
| `make rtl-test`, `make four-state-test`, working build at e7224d5 and e4388d4 | 13 of 13 runs each | 6 to 8 min, under 1 min |

The [release 1.4 run record](runs/2026-12-27-release-1.4.rst) has the
failing tests before and after, the layout's trials and the sign-off lines.


## Release 1.3

Version 1.3 is the design laid out again with two RTL mends, each with a test
that fails before it:

- Realignment: for stripes 1 to 3 lines apart, the advance of the newest
  complete lines, d + count i - count j, decides. An advance of 3 or more drops
  the line ahead as wrongly numbered and anything less is a lag
  (`header_behind`, a header 2 too low; `skew_header`, a group about 400
  cycles ahead that loses two lines; `header_ahead` passes as before). The
  specification, the interface description and the reference model state the
  rule.
- Datapath reset: the forwarded half holds the request for two more of its
  own edges before it returns it as the acknowledge, so the deskew FIFOs'
  cleared write pointers reach the read side before the core half leaves the
  clear (`stop_blip`, a forwarded clock that stops, gives two edges and
  pauses, four trials a run).

The layout flow gained `flow/scripts/layer_rc.tcl`, which puts the kit's via
resistance back after the platform's RC settings (which leave vias at a tenth
of it, so the flow's extraction read the top's setup 0.39 ns better than the
sign-off command did), and a post-route ECO at both levels that repairs slew,
load, setup and hold on OpenRCX's extraction and fails on a negative slack
(`make eco-selftest` sees it fail on a setup miss). The interface description
and the specification also give the APB transfer's bound as its 129th access
cycle, where an acknowledge seen in the 127th ends the transfer.

| step | result | time |
|---|---|---|
| `make signoff` in a fresh clone of f741517, empty build folder and HOME, `SIGNOFF_FLAGS=--record` | passed as a whole; partition SIGNOFF PASS with 28 checks, top SIGNOFF OPEN with 29 checks passed and the mutation bar open; flat timing, clock report, scan shift, reset check, SRAM wells and spare cells passed | 169 min |
| `.ci/run`, fresh clone of f741517, empty HOME | 19 of 19 steps passed | 51 min, beside `make signoff` |
| `.ci/run`, fresh clone of a0e463a, empty HOME | 19 of 19 steps passed | 50 min |
| `make antenna-strict`, working build, final DEFs equal to the fresh clone's | 0 markers at both levels | beside `make signoff` |
| `make handoff`, same checkout | 26 views, check passed | 1 min |
| `signoff run signoff/d2d_stripe.toml --release`, same checkout pulled to 90cb3c5 | SIGNOFF PASS, 29 checks, record 18 of 18, mutants 29 of 30 | 19 min |

A first `make signoff` in a fresh clone of commit c5d23c0 was stopped when
the partition's electrical check failed (three pins at most 0.763 ns against
the 0.75 ns slew limit); the partition's post-route ECO followed.

## Release 1.2

Version 1.2 is the design laid out again from its sources, with release
1.1's RTL changes (the sweep's window time-out and the line buffer's drop
gating, until now patches in `eco/`) and four mends, each with a test that
fails before it:

- Realignment: the time-out counts through drops by the number rules and
  drops only the lines held when it fires (`stale_lines`, `stale_packed`),
  and a lag needs every stripe behind to hold as many complete lines as it
  is behind, else the line ahead is dropped as wrongly numbered
  (`header_ahead`). The specification, the interface description and the
  reference model state the new rules.
- Forwarded clock monitor: a two-bit Gray count of edges in place of a
  toggle (`make clock-monitor-test`, and the `header` run with 20 ps of
  jitter on the core's edge).
- APB bridge: the write flag, address and data have no reset and are loaded
  only as the request is raised, so a write across an APB reset lands as sent
  or not at all (`make apb-reset-test`, with the payload wires' delays).
- CI: `make route-gate` fails on negative slack after routing and on router
  markers that signoff/pending does not list.

The layout gained, in the top's clock tree, delay buffers of their own for
the ISP output registers and a larger advance for the first stripe stage;
in the top's layout, a bound that keeps the partitions' core inputs within
their budget; the spare cells from the main flow's post-route ECO stage; and
a post-route slew repair that also sees the nets that case analysis holds
constant. The [release 1.2 run record](runs/2026-12-26-release-1.2.rst) has
the trials and their figures.

| step | result | time |
|---|---|---|
| `make signoff` in a fresh clone of 01683c1, empty build folder and HOME, `SIGNOFF_FLAGS=--record` | passed as a whole; partition SIGNOFF PASS with 28 checks, top SIGNOFF OPEN with 29 checks passed and the mutation bar open; flat timing, clock report, scan shift, reset check, SRAM wells and spare cells passed | 148 min |
| `.ci/run`, fresh clone of 01683c1, empty HOME | 19 of 19 steps passed | 41 min, beside `make signoff` |
| `make handoff`, same checkout pulled to cf80c99 | 26 views, check passed | 1 min |
| `signoff run signoff/d2d_stripe.toml --release`, same checkout pulled to cf80c99 | SIGNOFF PASS, 29 checks, record 18 of 18, mutants 29 of 30 | 17 min |

The functional ECO of release 1.1 (`eco/eco.mk`, the patches in `eco/`,
`scripts/eco_patch.py`, `scripts/eco_frozen.py`, `scripts/eco_design.py`,
`flow/scripts/eco_function.tcl`, `flow/scripts/eco_timing.tcl` and
`signoff/*_eco.toml`) is no longer part of the build or CI; of its scripts,
the main flow's spare step uses `flow/scripts/eco_common.tcl` and
`flow/scripts/spare_cells.tcl`. It runs at commit 5afa178, where `make eco-layout` and
`make eco-signoff` rebuild and sign off release 1.1, and its run record is
[runs/2026-12-25-release-1.1-eco.rst](runs/2026-12-25-release-1.1-eco.rst).
The picture of that die is [doc/layout-1.1.png](doc/layout-1.1.png).

## Release 1.0.1

Version 1.0.1 is the layout of release 1.0 (commit 0b5121f) with a stronger
and faster testbench, for which a clean `make signoff` passes the mutation
checks at both levels without resting on one machine's proofs. No RTL,
constraint or layout input changed. The [release 1.0.1 run
record](runs/2026-12-25-release-1.0.1.rst) has the lines of the runs below.

| step | result | time |
|---|---|---|
| `make signoff` in a fresh clone of 9edfe67, empty build folder and HOME | passed as a whole; partition SIGNOFF PASS with 29 checks, top SIGNOFF PASS with 31 checks, record 18 of 18 at each level, flat timing, clock report, scan shift, reset check and SRAM wells passed | 126 min |
| `.ci/run`, fresh clone of 9edfe67, empty HOME | 11 of 11 steps passed | 29 min, beside `make signoff` |
| `.ci/run`, fresh clone of ff73a87, empty HOME | 11 of 11 steps passed | 25 min |
| `signoff run signoff/d2d_stripe.toml --release`, checkout pulled to 5309db0 | SIGNOFF PASS, 29 checks, record 18 of 18, mutants 30 of 30 | 12 min |
| `signoff run signoff/d2d_rx.toml --release`, same checkout | SIGNOFF PASS, 31 checks, record 18 of 18, mutants 27 of 30 | 20 min |

What changed against 1.0, with its figures:

| item | release 1.0 | release 1.0.1 |
|---|---|---|
| top mutants, all modules | 26 of 30 (25 on a second machine) | 27 of 30; 26 of 30 from simulation alone |
| partition mutants, all modules / control | 27 of 30 / 18 of 20 | 30 of 30 / 19 of 20 |
| testbench runs, top / partition | 88 s / 98 s | 67 s / 71 s (limit 40 s, missed) |
| testbench compile | 27 min | about 4 min |
| mutation check, top / partition | 42 / 28 min | 29 / 17 min |
| power, top / partition | 240.3 / 52.0 mW | 242.0 / 52.4 mW (new workload phases) |

Closed: the cause of the changed verdict, a catch or a reason for every
survivor, coverage and every layout figure as at 1.0. Open: the top's
mutation margin (27 of 30, not 28) and the testbench's run time (67 and 71
s, not under 40), both listed under Status.

## Release 1.0

Version 1.0 is the layout of commit 0b5121f, with the documents, records and
checks of the commits after it. The steps below ran on a new machine, in a
fresh clone of commit 5026dbe with an empty build folder and an empty HOME,
pulled to commit aa85c45 for the release runs (no layout input changed).
The [release run record](runs/2026-12-25-release.rst) has their lines, and
the two failed runs on the way (a build folder spoilt by two makes at once,
and a top release run that found the partition's rebuilt GDS not yet
judged). The top's release run had also passed on the first machine (commit
ce45898, 31 checks, 34 minutes).

| step | result | time |
|---|---|---|
| `.ci/run`, fresh clone of 5026dbe, empty HOME | 11 of 11 steps passed | 43 min, beside `make signoff` |
| `.ci/run`, fresh clone of a54084e, empty HOME | 11 of 11 steps passed | 40 min, beside sign-off runs |
| `.ci/run`, fresh clone of f71f9f2, empty HOME | 11 of 11 steps passed | 33 min |
| `make signoff`: both levels to GDS, each level's whole sign-off run, flat timing, clock report, scan shift, reset check, SRAM wells | passed as a whole; partition SIGNOFF PASS with 29 checks, top SIGNOFF PASS with 31 checks, every figure equal to the record | 142 min |
| `make handoff` | 26 views, check passed | 1 min |
| `make antenna-strict` | 0 markers at both levels | 26 min |
| `signoff run signoff/d2d_stripe.toml --release` | SIGNOFF PASS, 29 checks, the record compared (18 of 18) | 20 min |
| `signoff run signoff/d2d_rx.toml --release` | SIGNOFF PASS, 31 checks, the record compared (18 of 18) | 27 min |

Closed: every target of the requirements, at both levels and flat, and the
release runs of both levels. Open: the weaknesses listed above.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the sign-off command's design, bench, coverage and
mutation checks at both levels, the deskew FIFO unit test, the collision
checks, the clock monitor and APB reset tests, every regular run in the
four-state simulator, the flow at full size through detailed routing and GDS
at both levels, the spare-cell check with its self-test, the gate on slack
after routing and router markers with its self-test, the sign-off command's
early checks on the placed databases, the floorplan and scan check, the
crossing entries of the scan chain ends against the routed netlists, the
equivalence of the last netlist of each level with its RTL, the scan shift
simulation and the reset check. It prints how many steps passed and failed.

A miss that the route gate may let pass stands in signoff/pending under a key
of its own, with the reason after it, such as
`route_slack/d2d_rx/shift/fast/hold` or `route_markers/d2d_stripe/route`
(level, mode, corner and side of the slack, or level and stage of the
markers). A key may end in `*` or stop after any part, and a row under
which nothing fails makes the gate fail until it is removed.

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL, through the sign-off command |
| `make rtl-test`, `make four-state-test` | every regular run of both levels and the line buffer's own bench, in Verilator as the sign-off command builds the bench, or in the four-state simulator |
| `make fifo-test` | deskew FIFO unit test at depths 4, 6, 12, 16 and 20 |
| `make collision-test` | same-cycle requests aimed at the design's own events |
| `make clock-monitor-test` | the forwarded clock monitor alone, with jittered edges on the core's edge and real stops |
| `make apb-reset-test` | an APB reset alone during a write, with the payload wires' delays, in both simulators |
| `make synth` | synthesis of both levels |
| `make place`, `make gds` | floorplan, grid, scan, placement, clock tree, routing, the post-route ECO with the spare cells and GDS of both levels, with the partition's views |
| `make route-gate` | worst setup and hold slack of each level's final, extracted timing in both modes at both corners, and the markers that detailed routing and the post-route ECO leave; it fails on a negative slack or a marker unless signoff/pending lists the item, and on a report it can't read |
| `make route-gate-selftest` | the gate on copies of the build's reports, with a negative hold slack and router markers listed, unlisted and stale in pending files of its own, a line that can't be read and a missing report |
| `make eco-selftest` | the post-route ECO's checks, the spare step's included, on bad inputs, each of which must fail |
| `make spare-check`, `make spare-selftest` | the spare-cell rules on both final DEFs, and the check on bad copies of the top's DEF |
| `make early` | the sign-off command's constraint checks on the placed levels |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make chain-ends` | the crossing entries of the scan chain ends, traced from the routed netlists and compared with `signoff/*.chain_ends.toml` (seen failing on a changed copy by `make chain-ends-selftest`) |
| `make equivalence` | equivalence of the last netlist of each level with the RTL |
| `make scan-shift`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make flat-timing`, `make clock-report` | flat timing and the partition budgets across both levels, and the clock report |
| `make signoff` | both levels to GDS, a whole run of the sign-off command at each level, partition first, and the project's own checks (flat timing, clock report, scan shift, reset check, SRAM wells, spare cells) |
| `make handoff` | the hand-off views of both routed levels in `build/handoff` |
| `make antenna-strict` | the kit's antenna rules with a diode counted only from the metal that joins it, on each level's GDS |
| `make picture` | the pictures in `doc/` |

Build results go to `build/`, which a developer links to a folder under
`/var/cache`. Every stage reruns when the content of its inputs changes. The
thread count (`THREADS`, 8 by default) is part of each stage's command,
since the layout repeats exactly only at a fixed count, so a make with
another count rebuilds every stage. A make claims its build folder, and a
second make in the same folder stops with a message while the first runs.
`make signoff` took between 2.5 and 5.5 hours on the machines it has run on,
most of it in the top's DRC, whose longest decks run on one core each.

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`; the IHP SG13G2 kit in
`$PDK_ROOT`; OpenROAD-flow-scripts in `$FLOW_HOME`; OpenROAD, Verilator and
KLayout. The synthesis, layout, simulation and equivalence tools, with their
versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: data flow, units, floorplan, clocking, sizes and margins, resets, scan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, lane protocol, collisions and resets, as the testbench checks them |
| [doc/clocking.rst](doc/clocking.rst) | the clock report: insertion and skew per partition and per SRAM, forwarded clocks, hold cells, latency to match |
| [doc/integration.rst](doc/integration.rst) | bring-up sequence, port budgets, pin order, supply connection, hand-off views, spare cells |
| [doc/design_review.rst](doc/design_review.rst) | faults found in review, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each that decided something |
