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

The routed die, 5,280 x 1,323 um (release 1.3, layout of commit f741517): the
four partitions in a row under their PHY groups, the south band with the
top's logic and the buses to the center, and the center column that takes the
four stripes north to the ISP pins. The partition's own picture is in
[doc/partition.png](doc/partition.png).

## Targets and results

Figures come from `make signoff` in a fresh clone of commit f741517 with an
empty build folder and an empty HOME (release 1.3 run record), unless the
last column names another run. "Sign-off" means the sign-off command's own
figure. Flat timing and the clock report are the project's scripts on both
routed levels, read with the parasitics that the sign-off command extracts.
Figures at the top that rest on the partition's timing view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner setup | 150 MHz | sign-off: partition +0.134 ns, top +0.287 ns (with the partition's views); flat +0.111 ns | sign-off runs, flat timing |
| hold, every corner and mode | no negative slack | sign-off: partition +0.039 ns, top +0.056 ns; flat +0.019 ns (fast) | same |
| shift mode (25 MHz) | no negative slack | flat setup +0.826 ns, hold +0.019 ns | flat timing |
| core skew, both levels, SRAM clock pins in | at most 0.7 ns | 0.520 ns slow, 0.220 ns fast | clock report |
| core insertion from the block clock port | at most 5.1 ns | at most 2.518 ns slow | clock report |
| forwarded-clock skew per domain | at most 0.5 ns | 0.399 ns slow, 0.174 ns fast | clock report |
| hold buffers | under 2% of cell area | partition 0.75%, top 1.41% | clock report |
| one set of partition budgets in all four instances | every port within its budget | all met, least margin 0.003 ns (an input, hold side, fast, shift) | flat timing |
| release of a line to its first output pixel | at most 9 cycles | 7 cycles | testbench workload run, both sign-off runs |
| pixels per cycle within a line, all four stripes | 16 | 16.00; 14.93 sustained over back-to-back lines | same |
| starting utilization | 62% | partition 62.3% | first placement (2749dd4) |
| outline | under 7 mm2, about 4:1 | 5,280 x 1,323 um, 6.99 mm2, 3.99:1 | top sign-off (die area goal) |
| channels between partitions | at most 40 um | 20.16 um | floorplan check |
| routing layers | partition to Metal5, top to TopMetal1 | held by the floorplan check | floorplan check |
| static IR drop | 1.5% per level | partition 0.10%; top 0.61% | sign-off runs |
| slew, capacitance, fanout | the kit's and 0.75 ns data slew | met at both levels | sign-off runs |
| DRC and LVS | no violation | partition and top clean | sign-off runs |
| partition size | 30,000 cells planned | 28,233 cells at `DESKEW_DEPTH` = 16 | partition sign-off |
| top size | 16,000 cells planned | 13,177 cells, buffers and ties aside | top sign-off |
| SRAMs | 16 of 256x48, one of 256x32 | 17 placed, in the merged GDS | hand-off check |

## Status

Release 1.3 is the design laid out again with two RTL mends. The realignment
controller judges stripes 1 to 3 lines apart by the advance of their newest
complete lines and takes only an advance of 3 or more as a wrong number, so it no
longer drops correct lines after a header that is too low or after lines lost
by a group that runs more than a line time ahead. The datapath reset's
forwarded half returns the acknowledge two of its own edges after it takes
the clear, so a forwarded clock that stops, gives two edges and pauses can no
longer let a line be written from words that arrived before the stop. The
layout flow now gives vias the kit's resistance in its estimates and
extraction, and both levels repair slew, load, setup and hold once more after
routing on OpenRCX's extraction, failing the stage on a negative slack. The
[release 1.3 run record](runs/2026-12-26-release-1.3.rst) has each mend's
failing test, the layout's figures and the sign-off lines.

Release 1.3 is not signed off: one sign-off item stays open. In a fresh
clone of commit f741517 with an empty build folder and an empty HOME, `make
signoff` rebuilt both levels to GDS and passed as a whole in 169 minutes. The
partition gave SIGNOFF PASS with 28 checks. The top gave SIGNOFF OPEN: 29
checks passed, DRC and LVS clean, and its mutation check caught 24 of 30
drawn mutants where the bar is 26, with the same six survivors as release
1.2, which signoff/pending lists (see Open). Flat timing in both modes at
both corners with every partition budget met, the clock report, the scan
shift through all 40 chains, the four-state reset check, the SRAM wells check
and the spare-cell check passed. The figures in the table above come from
that run, and the record in [runs/signoff.csv](runs/signoff.csv) was renewed
by it. The top's release run cannot pass while the pending row stands.
Later commits change documents, records and three layout scripts (a comment,
the post-route ECO's hold repair target, which no run reached, and the views'
branch for unrouted levels); both levels rebuilt from commit 4492530 in the
working build give final DEFs equal to the byte to the signed-off clone's.

Releases 1.0 and 1.0.1 (layout of commit 0b5121f) stay signed off as their
sections below record. Release 1.1, a functional ECO on the routed layout
of release 1.0, passed its sign-off runs in a working build folder but was
never signed off from a clean checkout. Release 1.2 (its sign-off runs
at commit 01683c1) was not signed off, for the same mutation bar as below,
and release 1.3 replaces it.

Closed:

- The specification, the interface description, the review table and the
  integration notes, with the RTL changes after the freeze listed in the
  specification's RTL freeze section. The realignment rule by the advance of the
  newest lines, the datapath clear's acknowledge and the APB transfer's bound
  (its 129th access cycle) are stated where a reader looks for them.
- The RTL at full size, both levels, with `DESKEW_DEPTH` = 16 and the mends
  of releases 1.1 to 1.3.
- The reference model and the self-checking testbench: twelve runs holding
  31 tests, with the forwarded clocks at seeded phases per group, one group
  drifting against `clk_core`, and one run with every group on the core's
  edge and 20 ps of jitter. New in release 1.3: `header_behind` (a header 2
  too low), `skew_header` (a group about 400 cycles ahead, with and without
  two lost lines) and `stop_blip` (a forwarded clock that stops, gives two
  edges and pauses, four trials). Each fails on the RTL before its mend.
  `make rtl-test` and `make four-state-test` run every regular run; the
  deskew FIFO unit test, the collision checks, `make clock-monitor-test` and
  `make apb-reset-test` pass and are CI steps.
- The partition: a whole sign-off run, SIGNOFF PASS (28 checks), setup
  +0.134 ns and hold +0.039 ns, coverage 99.47% of lines and 99.01% of
  branches, mutants 29 of 30 (all) and 19 of 20 (control), IR drop 0.10%,
  power 54.3 mW. Its release run passed too (29 checks, record 18 of 18).
- The top: a whole sign-off run with every check but the mutation bar
  passing (29 checks): setup +0.287 ns and hold +0.056 ns with the
  partition's views, DRC and LVS clean, coverage 99.61% of lines and
  99.12% of branches, control mutants 20 of 20, gate-level simulation, power
  253.9 mW, IR drop 0.61% and the die area goal (6.99 mm2).
- Flat timing across both levels passes in both modes at both corners, and
  every port of every instance meets the partition's one set of budgets.
  The clock report passes: core skew, insertion, forwarded skew and hold
  cells under 2% at both levels.
- The layout flow reads vias at the kit's resistance (`flow/scripts/layer_rc.tcl`),
  and the post-route ECO at both levels repairs slew, load, setup and hold on
  OpenRCX's extraction and fails on a negative slack after it. Spare cells
  at both levels come from the same stage (67 and 65 clusters, 1.50% and
  1.86% of cell area, every cell within 150 um of a cluster), and `make
  spare-check` passes on both final DEFs.
- The scan shift through all 40 chains, the four-state reset check on the
  RTL and the routed netlists, the SRAM wells check, the equivalence of the
  last netlist of each level with its RTL, the early and floorplan checks,
  and the kit's antenna rules with a diode counted only from its joining
  metal (`make antenna-strict`, 0 markers at both levels) pass.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed 19 of 19 steps
  on f741517 in 51 minutes, beside `make signoff`, and on a0e463a in 50
  minutes.

Open:

- signoff/pending holds one row, `d2d_rx:mutants:all`: the top's mutation
  check catches 24 of its 30 drawn mutants from simulation (bar 26), with
  the survivors of release 1.2. They are argued in the release 1.2 run record
  and the mutation record to change no pin under any input that the
  interface allows, and the sign-off command's proofs, which would replace
  such mutants, stop at its 20 s of CPU undecided at the top's size. The
  reason starts with `tool:`. The top's verdict is therefore SIGNOFF OPEN,
  not SIGNOFF PASS, and release 1.3 is not released.
- The testbench's runs took 136 s in all at the partition's sign-off run,
  over the sign-off command's 40 s.
- The realignment rule cannot tell a line number 1 or 2 too high on one
  stripe from a group that leads by as many lines at one decision. It takes
  it as a lag, so the other stripes drop their lines up to that number and the
  mislabelled line leaves beside theirs, where the stripe's own CRC check
  passes (stated in the specification, not run). The rule also assumes that
  a stripe holds consecutive lines: a stripe behind that lost a line between
  the ones it holds raises the advance and can make a correct line ahead count
  as wrongly numbered (reasoned, not run). The time-out drops the lines held
  when it fires, so a line that completes on some stripes just before it
  fires and on the others just after is lost (reasoned, not seen in a run).
  In `stale_packed` LINES_MISMATCH, LINES_TIMEOUT and DROP_RELEASE are
  checked only for their sums, and `buffer_full` reaches DROP_FULL with a lead
  that grows by different blanking on one group.
- The model's check for a line that completes next to the realignment
  time-out sees only fully decoded lines (about 8 cycles ahead rather than
  its 24-cycle margin). In `stop_blip` the model takes the clear to last 12
  cycles from the first edge, shorter than with a pause, and the trials keep
  start codes away from the restart. The ISP checker's branch for a line
  released when none is expected is unreachable, so such a line logs an error
  every cycle (the verdict is still right).
- The clock monitor's unit test uses the project's ideal synchronizer, and
  the APB reset test copies how `d2d_rx` connects the bridge and the register
  bank.
- The specification refines the architecture's realignment rules (the advance
  rule, the time-out's count), with the failing runs as reasons; no new
  review of the plan was held for them.
- Flat hold keeps +0.019 ns at the fast corner, and the partition budgets'
  least margin is 0.003 ns (an input, hold side, fast, shift). The budgets are
  held at the top by a bound of the layout alone (4.5 ns on the partitions'
  core inputs), which the sign-off command does not see; flat timing checks
  the budgets themselves.
- Other weaknesses: the flow's final timing still reads the nominal
  extraction, while sign-off and the post-route ECO take capacitance 12%
  up at the slow corner and down at the fast one, so the route gate in CI
  judges slack about 0.05 ns (partition) to 0.16 ns (top) more kindly than
  sign-off; the post-route ECO judges only the functional mode. The
  router's timer leaves nets that case analysis holds constant out of its
  slew reports (the ECO frees `scan_mode` for them), and the ECO's script
  repeats the functional constraints' `scan_mode` value. The H-tree's trunk
  buffers leave detailed routing with their supply pins unconnected and are
  joined only by the ECO stage's supply connection. The spare step's check
  that no routed cell changed has been seen failing only on a supply pin. In
  the collision
  checks SEED changes no timing, and the REPAIR case leaves one or two
  forwarded cycles out during the sweep in most attempts.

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
