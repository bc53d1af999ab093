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

The routed die, 5,280 x 1,323 um (layout of commit 55afb82): the four
partitions in a row under their PHY groups, the south band with the top's
logic and the buses to the center, and the center column that takes the four
stripes north to the ISP pins. The partition's own picture is in
[doc/partition.png](doc/partition.png).

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/README.rst). "Sign-off" means the sign-off command's own
figure; flat timing and the clock report are the project's scripts on both
routed levels with extracted parasitics. Figures at the top that rest on the
partition's timing view are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, slow corner setup | 150 MHz | sign-off: partition +0.110 ns, top +0.194 ns (with the partition's views); flat +0.065 ns | sign-off runs (2640159), flat timing (55afb82) |
| hold, every corner and mode | no negative slack | sign-off: partition +0.045 ns, top +0.081 ns; flat +0.015 ns (fast) | same |
| shift mode (25 MHz) | no negative slack | flat setup +0.687 ns, hold +0.015 ns | flat timing (55afb82) |
| core skew, both levels, SRAM clock pins in | at most 0.7 ns | 0.592 ns slow, 0.261 ns fast | clock report (55afb82) |
| core insertion from the block clock port | at most 5.1 ns | at most 2.76 ns slow | clock report (55afb82) |
| forwarded-clock skew per domain | at most 0.5 ns | 0.399 ns slow, 0.171 ns fast | clock report (55afb82) |
| hold buffers | under 2% of cell area | partition 0.55%, top 2.04% (open) | clock report (55afb82) |
| one set of partition budgets in all four instances | every port within its budget | all met, least margin 0.01 ns (`trn_tap_cmd`, hold side, slow) | flat timing (55afb82) |
| release of a line to its first output pixel | at most 9 cycles | 7 cycles | testbench workload run, partition sign-off (2640159) |
| pixels per cycle within a line, all four stripes | 16 | 16.00; 14.93 sustained over back-to-back lines | same |
| starting utilization | 62% | partition 62.3% | first placement (2749dd4) |
| outline | under 7 mm2, about 4:1 | 5,280 x 1,323 um, 6.99 mm2, 3.99:1 | top routed (55afb82) |
| channels between partitions | at most 40 um | 20.16 um | floorplan check (55afb82) |
| routing layers | partition to Metal5, top to TopMetal1 | held by the floorplan check | floorplan check (55afb82) |
| static IR drop | 1.5% per level | partition 0.122% (VDD), 0.134% (VSS); top 0.31% (VDD), 0.41% (VSS) | sign-off runs (2640159) |
| partition size | 30,000 cells planned | 27,191 logic cells at `DESKEW_DEPTH` = 16 | partition sign-off (2640159) |
| top size | 16,000 cells planned | 12,290 logic cells | top sign-off (2640159) |

## Status

The design is not signed off. The partition passes the sign-off command
(SIGNOFF PASS on the layout of commit 2640159), flat timing across both levels
passes, and the top's whole sign-off run on the same layout gives SIGNOFF OPEN
with two slew misses listed. The top's hold-cell share was over its target
there.
These runs used the RTL as frozen at commit 84a55c5. The RTL changed after
them for the failing runs named in the specification's RTL freeze section,
and the changed design has passed CI but has not yet been signed off.

Closed:

- The specification, the interface description, the review table and the
  integration notes. RTL freeze at commit 84a55c5.
- The whole RTL at full size, both levels, with `DESKEW_DEPTH` = 16.
- The reference model and the self-checking testbench: twelve runs holding
  twenty tests, with the forwarded clocks at seeded phases per group and one
  group drifting against `clk_core`. The deskew FIFO unit test passes at
  depths 4, 6, 12, 16 and 20, and `make collision-test` aims APB writes at
  the design's own events and checks every same-cycle outcome of the
  interface description, `lb_release` with `lb_drop` included.
- RTL changes after the freeze, each named with its failing run: every APB
  transfer ends by its 128th access cycle and every partition register read
  by its 48th core cycle (`dead_clock`), a forwarded clock that stops for 16
  core cycles clears its group and is counted (`clock_stop`), and the aligner
  drops a line in which no word arrives for 24 cycles (`lane_stop`).
  `DROP_FULL` is reached from the pins (`drop_full`). These runs pass and are
  in the regular list. Coverage from the top bench is 99.61% of lines and
  99.10% of branches, and mutants are caught at 86.7% (all) and 100%
  (control) at the top, 90% and 90% in the partition (CI run on commit
  42115cd).
- The partition's outputs are sized for the load that the top puts on them
  (0.150 pF) under the top's 0.75 ns slew limit, rows keep 4 um from every
  SRAM, the top's side taps hang ahead of the partitions' leaf buffers, and
  the registers that take the partitions' status outputs sit below their
  partitions. Flat timing across both levels passes in both modes at both
  corners, and every port of every instance meets the partition's one set of
  budgets (run record of the layout closure).
- Clock report: skew, insertion and forwarded skew meet their targets at both
  corners, and the partition's hold cells are 0.55% of its cell area.
- The scan shift simulation passes through all 40 chains of the routed
  netlists, the four-state reset check passes on the RTL and the routed
  netlists, the last netlist of each level is equivalent to its RTL, and the
  early and floorplan checks pass (all on the layout of commit 55afb82).
- `make handoff` builds the hand-off views of both routed levels (merged GDS,
  LEF, timing models at three corners in both modes, netlists, SPEF, SDC and
  the partition's views), listed in the integration notes.
- The partition: a whole sign-off run on the layout of commit 2640159, SIGNOFF PASS (28 checks), setup
  +0.110 ns and hold +0.045 ns, coverage 99.41% of lines and 98.91% of
  branches, mutants 86.7% and 85%, IR drop 0.13%. Its figures stand in
  [runs/signoff.csv](runs/signoff.csv).
- The top: a whole sign-off run on the layout of commit 2640159 gave
  SIGNOFF OPEN, 29 checks passed, among them slack in both modes at every
  corner (+0.194 ns setup, +0.081 ns hold), DRC (the NW.b1 marker under the
  pass-map SRAM is gone since rows keep 4 um from it), LVS, crossings,
  coverage (99.58% of lines, 99.42% of branches), mutants, gate-level
  simulation, power (242.3 mW), IR drop (0.41%) and the die area goal
  (6.99 mm2). Its figures stand in [runs/signoff.csv](runs/signoff.csv).
- The strict antenna deck finds no marker in either level's GDS.

Open, each listed in [signoff/pending](signoff/pending) where it fails:

- The top's electrical check: 2 pins over the top's 0.75 ns slew limit
  (88 before the partition's budgets), worst 1.031 ns at the end of a
  0.40 pF wire from the center column to the north strip, which the last
  repair at global route saw under its limit. The layout now repairs slew
  once more on the routed database, judged on sign-off's extraction
  (`make eco-top`). On a copy of the changed RTL's routed top it took the
  worst slew from 0.741 to 0.591 ns (run record of the post-route ECO), and
  the sign-off command has not been run on its result.
- On the signed-off layout (55afb82) the top's hold cells were 2.04% of its
  cell area, over the 2% target, most of them at the ISP outputs (209) and
  the APB inputs (184). On the changed RTL's layout they are 0.87%.
- The RTL changes after the freeze (specification, RTL freeze section) have
  not been signed off: every sign-off figure above comes from the RTL before
  them (commit 2640159). The layout of the changed RTL (commit 02a1756) fails
  flat timing: hold -0.047 ns at 29 ISP outputs in the shift mode at the
  fast corner, and partition input budgets missed on the hold side by up to
  0.028 ns. Its clock report passes, with the top's hold cells at 0.87% and
  the partition's at 0.98% (run record of the changed RTL's layout). CI
  builds it through detailed routing at both levels and proves its last
  netlists equal to the RTL.
- Weaknesses found and not yet answered: a forwarded clock that stops during
  the tap sweep still holds the sequencer, since only the lock poll is
  bounded; when a clock stops while a group's datapath reset is already set,
  STATUS[0] stays 1, which the interface description does not state; the
  collision case against a loss of lock hits its cycle once in eight tries,
  so a timing change could leave it with none; `repair_race` from the pins
  misses a fault in the REPAIR priority that only the collision checks
  catch; `skew`, `scan_reset` and `drift` fail in the four-state simulator
  while they pass in the sign-off command's simulator; the line buffer
  starts an SRAM read on `lb_release` even when a drop wins the same cycle;
  the scan chain-end crossing entries name the flops that happen to end the
  chains, and a new stitch changed them once already.
- `make signoff` from a clean checkout has not been run on this layout: the
  sign-off runs above were made one level at a time in a clean checkout of
  the commits named.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the sign-off command's design, bench, coverage and
mutation checks at both levels, the deskew FIFO unit test, the collision
checks, the flow at full
size through detailed routing and GDS at both levels, the sign-off command's
early checks on the placed databases, the floorplan and scan check, the
equivalence of the last netlist of each level with its RTL, the scan shift
simulation and the reset check. It prints how many steps passed and failed.

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL, through the sign-off command |
| `make fifo-test` | deskew FIFO unit test at depths 4, 6, 12, 16 and 20 |
| `make collision-test` | same-cycle requests aimed at the design's own events |
| `make synth` | synthesis of both levels |
| `make place`, `make gds` | floorplan, grid, scan, placement, clock tree, routing, the post-route ECO and GDS of both levels, with the partition's views |
| `make eco-selftest` | the post-route ECO's checks on bad inputs, each of which must fail |
| `make early` | the sign-off command's constraint checks on the placed levels |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make equivalence` | equivalence of the last netlist of each level with the RTL |
| `make scan-shift`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make flat-timing`, `make clock-report` | flat timing and the partition budgets across both levels, and the clock report |
| `make signoff` | every level to GDS, the sign-off command at each level, and the project's own checks |
| `make handoff` | the hand-off views of both routed levels in `build/handoff` |
| `make antenna-strict` | the kit's antenna rules with a diode counted only from the metal that joins it, on each level's GDS |
| `make picture` | the pictures in `doc/` |

Build results go to `build/`, which a developer links to a folder under
`/var/cache`. Every stage reruns when the content of its inputs changes.

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off and is configured in `signoff/`; the IHP SG13G2 kit in
`$PDK_ROOT`; OpenROAD-flow-scripts in `$FLOW_HOME`; OpenROAD, Verilator and
KLayout. The synthesis, layout, simulation and equivalence tools, with their
versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: data flow, units, floorplan, clocking, sizes and margins, resets, scan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, lane protocol, collisions and resets, as the testbench checks them |
| [doc/clocking.rst](doc/clocking.rst) | the clock report: insertion and skew per partition and per SRAM, forwarded clocks, hold cells, latency to match |
| [doc/integration.rst](doc/integration.rst) | bring-up sequence, port budgets, pin order, supply connection, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | faults found in review, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each that decided something |
