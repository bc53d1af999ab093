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

The routed die, 5,280 x 1,323 um (layout of commit 0b5121f): the four
partitions in a row under their PHY groups, the south band with the top's
logic and the buses to the center, and the center column that takes the four
stripes north to the ISP pins. The partition's own picture is in
[doc/partition.png](doc/partition.png).

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/README.rst). "Sign-off" means the sign-off command's own
figure. Flat timing and the clock report are the project's scripts on both
routed levels, read with the parasitics that the sign-off command extracts.
Figures at the top that rest on the partition's timing view are estimates.
A row that names no commit comes from `make signoff` in a fresh clone of
commit 9edfe67 (release 1.0.1 run record). Its layout inputs are those of
commit 0b5121f, and every layout figure came out equal to that layout's
earlier runs.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner setup | 150 MHz | sign-off: partition +0.120 ns, top +0.416 ns (with the partition's views); flat +0.216 ns | sign-off runs, flat timing |
| hold, every corner and mode | no negative slack | sign-off: partition +0.028 ns, top +0.093 ns; flat +0.014 ns (fast) | same |
| shift mode (25 MHz) | no negative slack | flat setup +0.466 ns, hold +0.014 ns | flat timing |
| core skew, both levels, SRAM clock pins in | at most 0.7 ns | 0.514 ns slow, 0.332 ns fast | clock report |
| core insertion from the block clock port | at most 5.1 ns | at most 2.83 ns slow | clock report |
| forwarded-clock skew per domain | at most 0.5 ns | 0.459 ns slow, 0.219 ns fast | clock report |
| hold buffers | under 2% of cell area | partition 0.98%, top 1.76% | clock report |
| one set of partition budgets in all four instances | every port within its budget | all met, least margin 0.02 ns (`trn_tap_cmd`, hold side, fast) | flat timing |
| release of a line to its first output pixel | at most 9 cycles | 7 cycles | testbench workload run, partition sign-off |
| pixels per cycle within a line, all four stripes | 16 | 16.00; 14.93 sustained over back-to-back lines | same |
| starting utilization | 62% | partition 62.3% | first placement (2749dd4) |
| outline | under 7 mm2, about 4:1 | 5,280 x 1,323 um, 6.99 mm2, 3.99:1 | top sign-off (die area goal) |
| channels between partitions | at most 40 um | 20.16 um | floorplan check |
| routing layers | partition to Metal5, top to TopMetal1 | held by the floorplan check | floorplan check |
| static IR drop | 1.5% per level | partition 0.10%; top 0.47% | sign-off runs |
| slew, capacitance, fanout | the kit's and 0.75 ns data slew | met at both levels | sign-off runs |
| DRC and LVS | no violation | partition and top clean | sign-off runs |
| partition size | 30,000 cells planned | 27,550 logic cells at `DESKEW_DEPTH` = 16 | partition sign-off |
| top size | 16,000 cells planned | 12,362 logic cells | top sign-off |
| SRAMs | 16 of 256x48, one of 256x32 | 17 placed, in the merged GDS | hand-off check |

## Status

Release 1.1, a functional ECO on the routed layout of release 1.0, passed
sign-off in the working build folder: whole runs of the ECO configurations
gave SIGNOFF PASS at the partition (29 checks) and the top (31 checks), and
flat timing, the clock report, the scan shift, the reset check, the SRAM
wells and the spare-cell check passed on its layouts (the [release 1.1
section](#release-11) has the figures and the commits). The release runs of
both ECO configurations then passed in the same build folder at commit
4e2ddda (partition 30 checks, top 32 checks, record 18 of 18 each). Release
1.1 has not yet been signed off from a clean checkout with an empty HOME,
which the requirements ask of a release, and the committed scripts rebuild
the partition with one buffer's loads split differently from the signed-off
one (see the open points below), so release 1.1 is not released. Release
1.0.1 stays signed off as below.

The design is signed off at both levels and flat, and release 1.0.1 is
signed off. It is the layout of release 1.0 with a stronger and faster
testbench. In a fresh clone of commit 9edfe67 with an empty build folder and
an empty HOME, `make signoff` rebuilt both levels to GDS and passed as a
whole in 126 minutes: the partition gave SIGNOFF PASS with 29 checks and the
top SIGNOFF PASS with 31 checks, each comparing its figures with the record
(18 of 18), and flat timing in both modes at both corners with every
partition budget met, the clock report, the scan shift through all 40
chains, the four-state reset check and the SRAM wells check passed. The
figures in the table above come from that run. The release runs of both
levels then gave SIGNOFF PASS in the same checkout, pulled to commit
5309db0, whose sign-off inputs are those of 9edfe67. signoff/pending is
empty.

Release 1.0 did not reproduce on a second machine. There a clean `make
signoff` of commit e480833 failed the top's mutation check at 25 of 30 (the
bar is 26), where the first machine's record of the same commit has 26 of 30.
The two verdicts that differed rest on proofs that the sign-off command runs
under a limit of CPU time. Here they take up to the whole limit, and the
second machine's cores are about 2.3 times slower (the [mutation
record](runs/2026-12-24-mutants.rst) has the times). Release
1.0's own record below is kept as it was. Release 1.0.1 answers it with
simulation catches: the partition's draw is now caught in full (30 of 30,
two more proved equivalent), and the top's reaches 26 of 30 from simulation
alone and 27 of 30 where the two proofs finish. The margin of 28 of 30 that
was aimed at for the top is not reached, because five of its first 30 draws
cannot be seen from the pins (the reasons are in the mutation record).

Closed:

- The specification, the interface description, the review table and the
  integration notes. RTL freeze at commit 84a55c5, with the changes after it
  listed in the specification's RTL freeze section.
- The whole RTL at full size, both levels, with `DESKEW_DEPTH` = 16.
- The reference model and the self-checking testbench: twelve runs holding
  twenty-one tests, with the forwarded clocks at seeded phases per group (a
  quarter period apart, from a seeded offset and in a seeded order) and one
  group drifting against `clk_core`. It compiles in about 4 minutes and its
  runs take 67 s at the top and 71 s at the partition (88 s and 98 s at
  release 1.0), see the [run-time record](runs/2026-12-25-bench-time.rst). The
  deskew FIFO unit test passes at depths 4, 6, 12, 16 and 20, and `make
  collision-test` aims APB writes at the design's own events and checks every
  same-cycle outcome of the interface description, `lb_release` with `lb_drop`
  included. It runs at a 1 ns/1 ps time scale, so that the core clock is 6.666
  ns and mesochronous with the forwarded clocks. Each case meets its event's
  cycle in 8 of 12 attempts (REPAIR in 3 of 5) at seeds 1 to 4 and every
  forwarded-clock phase from 0 to 19 ns, and must meet it in at least 6
  (REPAIR in 2). `make -C tests/collisions fault-lost` sees a wrong LOST_LO
  priority caught.
- RTL changes after the freeze, each named with its failing run: every APB
  transfer ends by its 128th access cycle and every partition register read
  by the 51st core cycle after its `cfg_sel` pulse (`dead_clock`), a forwarded
  clock that stops for 16 core cycles clears its group and is counted
  (`clock_stop`), and the aligner
  drops a line in which no word arrives for 24 cycles (`lane_stop`).
  `DROP_FULL` is reached from the pins (`drop_full`). These runs pass and are
  in the regular list.
- The partition: a whole sign-off run, SIGNOFF PASS (29 checks), setup
  +0.120 ns and hold +0.028 ns, coverage 99.47% of lines and 99.00% of
  branches, mutants 100% (all) and 95% (control), IR drop 0.10%, power
  52.4 mW (release 1.0.1 run).
- The top: a whole sign-off run, SIGNOFF PASS (31 checks), setup +0.416 ns
  and hold +0.093 ns with the partition's views, DRC and LVS clean,
  coverage 99.61% of lines and 99.10% of branches, mutants 90% (all) and
  100% (control), gate-level simulation, power 242.0 mW, IR drop 0.47% and
  the die area goal (6.99 mm2). Both levels' figures stand in
  [runs/signoff.csv](runs/signoff.csv).
- The strict antenna deck finds no marker in either level's GDS (layout of
  commit 0b5121f).
- Flat timing across both levels passes in both modes at both corners, and
  every port of every instance meets the partition's one set of budgets. The
  top's registers run 0.1 ns ahead of the partitions' latest registers; at
  0.3 ns the ISP outputs and three partition inputs missed hold in flat timing
  (run record of the flat closure).
- Clock report: skew, insertion and forwarded skew meet their targets at both
  corners, and hold cells are under 2% of cell area at both levels.
- Slew is repaired once more on the routed top database by a scripted ECO
  stage (`make eco-top`, seen failing on bad inputs by `make eco-selftest`).
- The scan shift simulation passes through all 40 chains of the routed
  netlists, the four-state reset check passes on the RTL and the routed
  netlists, the SRAM wells check finds no marker, the last netlist of each
  level is equivalent to its RTL, and the early and floorplan checks pass.
- `make handoff` builds the hand-off views of both routed levels (merged GDS,
  LEF, timing models at three corners in both modes, netlists, SPEF, SDC and
  the partition's views), listed in the integration notes.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed 11 of 11 steps in
  43 minutes on commit 5026dbe and in 40 minutes on commit a54084e, each
  beside a sign-off run, and in 33 minutes alone on commit f71f9f2. With the
  faster testbench it passed in 29 minutes on commit 9edfe67 beside `make
  signoff`, in 25 minutes on commit ff73a87, which adds `eco/`, and in 26
  minutes on commit b5dee28, after which only documents changed.

Open:

- Nothing in signoff/pending. The items below are misses of this work's own
  aims and weaknesses, not misses of a target of the requirements.
- The testbench's runs take 67 s at the top and 71 s at the partition, over
  the sign-off command's 40 s. Roughly 40% of their cycles, by a count of
  cycles per test step, are register accesses (a partition register takes
  about 36 core cycles through the bridge) and a fifth are the design's
  32-tap training sweeps; the rest is line traffic in which each line is a
  case. The [run-time record](runs/2026-12-25-bench-time.rst) gives each
  run's time.
- The top's mutation check reaches 26 of 30 from simulation alone and 27 of
  30 with the proofs of mutants 24 and 26, not the 28 of 30 aimed at, since
  mutants 10, 16, 24, 26 and 30 of its draw cannot be seen from the pins.
- Release 1.1 (see its section) is open in these points: it has not been
  signed off from a clean checkout, `make handoff` does not yet write its
  views, and its release runs have not been made. The new runs
  (`sweep_stop_first`, `_middle`, `_last`, `stop_in_reset`, `release_drop`)
  run in `make eco-rtl-test` and, in the four-state simulator, in `make ci`,
  but are not among the sign-off command's twelve bench runs, which the
  testbench already fills. Flat timing of release 1.1 keeps +0.030 ns of
  setup at the slow corner, against +0.216 ns at release 1.0, because the
  patched sequencer cones were repaired to 0.3 ns at the top's own timing and
  flat timing reads about 0.2 ns less. The top's spare mix is cut to a
  register, NAND2, NOR2 and an inverter per cluster to keep coverage within
  2% of its cell area (1.95%). When the ECO's timing rounds time both modes
  and corners in one session, hold into the partition's SRAM data pins in
  shift mode at the slow corner reads 0.31 to 0.35 ns short, on the release
  1.0 layout too, while the sign-off command does not report it. The rounds
  follow the sign-off command's verdicts, and the cause was not traced. Of
  the RTL and testbench patches: the new `repair_race` runs in scan mode only,
  so that race no longer crosses the APB clock domain, and its aim rests on
  three fixed latencies of the sequencer and the decode; the sweep's
  255-cycle bound assumes forwarded clocks near 150 MHz;
  `tests/release_drop/release_drop_tb.sv` repeats about 20 lines of the
  collision checks. Release 1.0.1 keeps the weaknesses that release 1.1
  mends: the sequencer can hang when a forwarded clock stops during the tap
  sweep, the line buffer starts an SRAM read when a drop wins the release's
  cycle, and `repair_race` misses a fault in the REPAIR priority.
- Other weaknesses: the router's timer reads the top's fast-corner clock arrivals about
  0.15 ns later than the sign-off command, so the layout's own hold figures at
  the fast corner are not to be trusted to the last 0.1 ns; the H-tree's trunk
  buffers leave detailed routing with their supply pins unconnected and are
  joined only by the ECO stage's supply connection; the post-route ECO times
  the functional mode only and repairs no hold, so a repair that it makes is
  judged in the shift mode only by the final stage and the sign-off runs after
  it.
- Weaknesses of the testbench and the collision checks: the 1.0.1
  testbench declares no time scale, so the four-state simulator's whole
  nanoseconds make the core clock 6 ns against forwarded clocks of 6.666 ns,
  and there `skew`, `scan_reset` and `drift` fail (they pass in the sign-off
  command's simulator). Given 1 ns/1 ps on its command line, the four-state
  simulator still failed `scan_reset` in its `scan_restart` test, with 24
  model cases too close to a timing limit. Release 1.1's testbench patch
  `eco/tb/04-timescale.patch` mends both. Every testbench file and the bench
  entry of both design files declare 1 ns/1 ps, and `scan_restart` sends
  mission words only once the model's 24-cycle margin after the last
  datapath reset release has passed. Its first start code had come exactly
  at that margin, and the order of the core and forwarded edges of one time
  step, which the two simulators take differently, put it one cycle inside
  in the four-state simulator. On the patched copy of commit a86929f the 12
  regular runs and the 5 runs of `eco/runs.txt` pass in both simulators:
  `make eco-rtl-test` in Verilator (3 minutes with the build) and `make
  eco-four-state-test` in the four-state simulator (27 s at 4 jobs, with no
  time scale on its command line). The sign-off command's design and bench
  checks pass on the same sources at both levels. `make eco-four-state-test`
  is a step of `make ci`, but a whole `make ci` has not been run with it. In
  the collision checks
  SEED changes no timing: only the forwarded-clock phase varies the runs.
  The REPAIR case leaves one or two forwarded cycles out during the sweep in
  most attempts, stimulus that a real link does not send, because the aim at
  the sequencer's write is made by holding the forwarded clocks.

## Release 1.1

Version 1.1 is the layout of release 1.0 with two RTL changes made as a
functional ECO and with spare cells, so that a later fix can be made in
metal alone. The frozen sources in `rtl/`, `tb/` and the layout scripts are
those of release 1.0. The changes stand as patches in `eco/` that make
applies to a copy in `build/eco-layout/src`, and `make eco-layout` builds the
release from the routed release 1.0 databases. The [ECO run
record](runs/2026-12-25-release-1.1-eco.rst) has the reports and the failures
on the way.

![release 1.1](doc/layout-1.1.png)

The routed die of release 1.1 (`make eco-picture`, from the top's DEF of
commit c7c9776's ECO): the layout of release 1.0 with the patch's cells in the
south band and the spare clusters spread over it and the center column.

- Sequencer: every wait of the 32-tap sweep ends after 255 core cycles and
  fails its group, so a forwarded clock that stops at the first, a middle or
  the last tap no longer holds training (`sweep_stop_first`, `_middle`,
  `_last`, failing on 1.0).
- Line buffer: no SRAM read starts when `lb_drop` wins the cycle of
  `lb_release` (an RTL assertion and `release_drop`, failing on 1.0).
- STATUS[0] across a clock stop during a datapath reset is specified as 1.0
  does it (`stop_in_reset`), and `repair_race` catches a reversed REPAIR
  priority (`make eco-fault-repair`).
- The testbench declares 1 ns/1 ps, and the 12 regular runs and the 5 new
  ones pass in both simulators. `make eco-four-state-test` is a CI step.
- Spare cells: 71 clusters in the partition (1.51% of its cell area) and 73
  at the top (1.95%), every cell within 150 um of one, as the integration
  notes describe.

`make eco-base` rebuilds release 1.0 from commit 0b5121f in a clone and
checks its netlists, DEFs and partition views against `eco/base.sha256`
(equal). `scripts/eco_patch.py` finds the pins whose cones the RTL change
alters by a SAT-swept miter of the two syntheses (4 at the partition, 54 at
the top) and rebuilds those cones in the routed netlist. No register is
added. `flow/scripts/eco_function.tcl` places only the new cells and routes
only the touched nets, and three timing rounds on the sign-off command's own
parasitics and verdicts repair around the patch alone.

| figure | d2d_stripe | d2d_rx |
|---|---|---|
| cells added by the patch / removed | 42 / 11 | 588 / 179 |
| spare cells | 1,136 | 438 |
| timing repair cells | 4 (slew, fanout) | 229 (setup, slew) |
| cells of the 1.0 layout unchanged in place | 39,082 of 39,093 | 19,947 of 20,126 |
| cells of the 1.0 layout moved or resized | 0 | 0 |
| nets routed again | 357 | 1,175 |
| clock sinks added | 0 | 0 |
| router markers | 0 | 0 |
| equivalence with the patched RTL (equivalence checker, 3,600 s budget) | proved, exit 0 | proved, exit 0 |

Release 1.0 against release 1.1, from the release 1.0.1 record and the
release 1.1 runs: the partition as built by the patch derivation of commit
92531f6 with the timing rounds of 85597c9, the top by commit c7c9776.

| target | limit | 1.0 | 1.1 |
|---|---|---|---|
| partition setup / hold, sign-off | no negative slack | +0.120 / +0.028 ns | +0.111 / +0.033 ns |
| top setup / hold, sign-off | no negative slack | +0.416 / +0.093 ns | +0.205 / +0.097 ns |
| flat setup / hold | no negative slack | +0.216 / +0.014 ns | +0.030 / +0.014 ns |
| flat shift setup / hold | no negative slack | +0.466 / +0.014 ns | +0.269 / +0.014 ns |
| core skew slow / fast | at most 0.7 ns | 0.514 / 0.332 ns | 0.506 / 0.332 ns |
| core insertion | at most 5.1 ns | 2.83 ns | 2.84 ns |
| forwarded skew slow / fast | at most 0.5 ns | 0.459 / 0.219 ns | 0.459 / 0.219 ns |
| hold cells partition / top | under 2% | 0.98% / 1.76% | 0.97% / 1.71% |
| scan shift | every chain | 40 of 40 | 40 of 40 (spare flops off the chains) |
| partition sign-off | SIGNOFF PASS | 29 checks | 29 checks, [frozen] 7 of 7 |
| top sign-off | SIGNOFF PASS | 31 checks | 31 checks, [frozen] 7 of 7, levels on the ECO partition |
| mutants partition / top | at least 85% (all) | 30 of 30 / 27 of 30 | 30 of 30 / 27 of 30 |
| static IR drop partition / top | 1.5% | 0.10% / 0.47% | 0.10% / 0.47% |
| power partition / top (workload, typical) | none | 52.4 / 242.0 mW | 52.4 / 242.2 mW |
| DRC and LVS | no violation | clean | clean |

| step | result | time |
|---|---|---|
| `make eco-layout` (both levels, base in place) | passed, 0 router markers, no miss after the first timing round | about 15 min |
| whole run of `signoff/d2d_stripe_eco.toml --record` | SIGNOFF PASS, 29 checks | 30 min |
| whole run of `signoff/d2d_rx_eco.toml --record` | SIGNOFF PASS, 31 checks | 78 min (DRC 68) |
| `make eco-own-checks-run` | flat timing, clock report, scan shift, reset check, SRAM wells and spare check passed | about 15 min |
| `signoff run signoff/d2d_stripe_eco.toml --release`, commit 4e2ddda | SIGNOFF PASS, 30 checks, record 18 of 18 | 12 min |
| `signoff run signoff/d2d_rx_eco.toml --release`, same build | SIGNOFF PASS, 32 checks, record 18 of 18 | 19 min |
| `.ci/run`, fresh clones of c7c9776, 4e2ddda and 2880ae1, empty HOME | 13 of 13 steps passed each time | 26, 27 and 27 min |

Open in release 1.1: `make signoff` (now the release 1.1 sign-off) and
`make handoff` from a clean checkout with an empty HOME have not been run,
and the release runs above ran in the working build folder, not in such a
checkout. The partition was signed off as built
before the last changes to the timing rounds (commits 92531f6, 6e656ca and
c7c9776 lock the base cells before the repair, hold the nets that reach no
patch cell and set the top's repair margin). Rebuilt with the scripts of
commit fa2684d, and again with those of e1d3db8 (equal to the byte), it does
not come out the same: the buffer that the first
round adds for the fanout of `write_slot[0]` now drives the patch's cells
and leaves four base cell pins on the register's net, where before it had
taken those four (8 connections differ; the sign-off command's slack and
electrical checks pass on the rebuilt one, setup +0.111 and hold +0.033
ns). The signed-off partition is therefore not the one that the committed
scripts make, and release 1.1 needs its clean `make signoff`, whose
partition and top are then judged afresh. `make handoff` still writes the views of the frozen layout, not of the ECO.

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
checks, release 1.1's testbench runs in the four-state simulator, the flow at full
size through detailed routing and GDS at both levels, the spare-cell check on
both final DEFs, the gate on slack after routing and router markers with its
self-test, the sign-off command's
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
| `make fifo-test` | deskew FIFO unit test at depths 4, 6, 12, 16 and 20 |
| `make collision-test` | same-cycle requests aimed at the design's own events |
| `make synth` | synthesis of both levels |
| `make place`, `make gds` | floorplan, grid, scan, placement, clock tree, routing, the post-route ECO with the spare cells and GDS of both levels, with the partition's views |
| `make route-gate` | worst setup and hold slack of each level's final, extracted timing in both modes at both corners, and the markers that detailed routing and the post-route ECO leave; it fails on a negative slack or a marker unless signoff/pending lists the item, and on a report it can't read |
| `make route-gate-selftest` | the gate on copies of the build's reports, with a negative hold slack and router markers listed, unlisted and stale in pending files of its own, a line that can't be read and a missing report |
| `make eco-selftest` | the post-route ECO's checks on bad inputs, each of which must fail |
| `make early` | the sign-off command's constraint checks on the placed levels |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make chain-ends` | the crossing entries of the scan chain ends, traced from the routed netlists and compared with `signoff/*.chain_ends.toml` (seen failing on a changed copy by `make chain-ends-selftest`) |
| `make equivalence` | equivalence of the last netlist of each level with the RTL |
| `make scan-shift`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make flat-timing`, `make clock-report` | flat timing and the partition budgets across both levels, and the clock report |
| `make signoff` | release 1.1: `make eco-layout`, `make eco-equivalence`, a whole run of `signoff/d2d_stripe_eco.toml` and `signoff/d2d_rx_eco.toml`, and `make eco-own-checks` |
| `make signoff-base` | the frozen sources (release 1.0) to GDS, the sign-off command at each level, and the project's own checks |
| `make eco-base`, `make eco-layout` | release 1.0 rebuilt from its commit and checked against `eco/base.sha256`; the patched copy synthesized, the patch derived, applied with the spare cells and timed on the sign-off command's parasitics, to GDS and views, in `build/eco-layout` |
| `make eco-equivalence`, `make eco-own-checks` | the ECO's final netlists against the patched RTL; flat timing, clock report, scan shift, reset check, SRAM wells and spare cells on the ECO's layouts |
| `make eco-picture` | the picture of the release 1.1 die in `doc/layout-1.1.png` |
| `make eco-function-selftest` | the ECO's own checks on bad inputs (changed base sums, a patch naming a missing cell, syntheses with different registers, a stale `[frozen]` table), each of which must fail |
| `make spare-check`, `make spare-selftest` | the spare-cell rules on both final DEFs, and the check on bad copies of the top's DEF |
| `make handoff` | the hand-off views of both routed levels in `build/handoff` |
| `make antenna-strict` | the kit's antenna rules with a diode counted only from the metal that joins it, on each level's GDS |
| `make picture` | the pictures in `doc/` |
| `make eco-rtl-test`, `make eco-rtl-fail` | release 1.1's RTL and testbench patches from `eco/` on a copy of the sources, with their runs and every regular run; the new runs on the 1.0 RTL, each of which must fail |
| `make eco-four-state-test` | every run of `make eco-rtl-test` in the four-state simulator, `ECO_JOBS` at a time |
| `make eco-fault-repair`, `make eco-fault-drop-read` | the new `repair_race` and the line buffer's assertion on planted faults, each of which must fail |

Build results go to `build/`, which a developer links to a folder under
`/var/cache`. Every stage reruns when the content of its inputs changes. The
thread count (`THREADS`, 8 by default) is part of each stage's command,
since the layout repeats exactly only at a fixed count, so a make with
another count rebuilds every stage. A make claims its build folder, and a
second make in the same folder stops with a message while the first runs.
`make signoff` took between 2.5 and 5.5 hours on the machines it has run on,
most of it in the top's DRC, whose longest deck runs on one core.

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
