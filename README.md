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

The routed partition `d2d_stripe` (build of commit 7c58747): lane logic and FIFOs in the north, the four line-buffer SRAMs in a 2x2 block in the south.

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/README.rst). "Sign-off" means the sign-off command's own
figure; flat timing and the clock report are the project's scripts on both
routed levels with extracted parasitics. Figures at the top that rest on the
partition's timing view are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, slow corner setup | 150 MHz | sign-off: partition +0.067 ns, top +0.603 ns (with the partition's views); flat -0.007 ns at one endpoint (open) | partition sign-off (e55435b), top sign-off and flat timing (60bb9b1) |
| hold, every corner and mode | no negative slack | sign-off: partition +0.023 ns, top +0.045 ns; flat -0.033 ns at 16 scan hops (open) | same |
| shift mode (25 MHz) | no negative slack | sign-off setup / hold: partition +1.182 / +0.023 ns, top +1.013 / +0.045 ns; flat +0.685 / -0.033 ns | same |
| core skew, both levels, SRAM clock pins in | at most 0.7 ns | 0.607 ns slow, 0.298 ns fast | clock report (60bb9b1) |
| core insertion from the block clock port | at most 5.1 ns | at most 2.79 ns slow | clock report (60bb9b1) |
| forwarded-clock skew per domain | at most 0.5 ns | 0.476 ns slow, 0.203 ns fast | clock report (60bb9b1) |
| hold buffers | under 2% of cell area | partition 0.52%, top 1.80% | clock report (60bb9b1) |
| one set of partition budgets in all four instances | every port within its budget | 3 of 4 instances miss at one or two ports (open) | flat timing (60bb9b1) |
| release of a line to its first output pixel | at most 9 cycles | 7 cycles | testbench workload run, sign-off (e55435b) |
| pixels per cycle within a line, all four stripes | 16 | 16.00; 14.93 sustained over back-to-back lines | same |
| starting utilization | 62% | partition 62.3% | first placement (2749dd4) |
| outline | under 7 mm2, about 4:1 | 5,280 x 1,323 um, 6.99 mm2, 3.99:1 | top routed (60bb9b1) |
| channels between partitions | at most 40 um | 20.16 um | floorplan check (60bb9b1) |
| routing layers | partition to Metal5, top to TopMetal1 | held by the floorplan check | floorplan check (60bb9b1) |
| static IR drop | 1.5% per level | partition 0.107%; top 0.63% (VDD), 0.48% (VSS) | sign-off runs (e55435b, 60bb9b1) |
| partition size | 30,000 cells planned | 27,129 logic cells at `DESKEW_DEPTH` = 16 | partition sign-off (e55435b) |
| top size | 16,000 cells planned | 12,049 cells | first synthesis |

## Status

The design is not signed off: the partition passes the sign-off command,
the top does not yet, and flat timing across both levels fails. The RTL is
frozen (see the specification's RTL freeze section).

Closed:

- The specification, the interface description, the review table and the
  integration notes. RTL freeze at commit 84a55c5.
- The whole RTL at full size, both levels, with `DESKEW_DEPTH` = 16.
- The reference model and the self-checking testbench: twelve runs, among
  them a false word lock during the sweep and a group that fails at the lock
  time-out. Coverage of the whole design from the top bench is 99.58% of
  lines and 99.42% of branches; the mutation check passes at both levels.
  The deskew FIFO unit test passes at depths 4, 6, 12, 16 and 20.
- The partition: a whole sign-off run, SIGNOFF PASS (28 checks), on the
  layout of commit e55435b, whose figures stand in
  [runs/signoff.csv](runs/signoff.csv). The layout of the later commits is
  the same (the partition's stages were rebuilt with unchanged results), and
  its design, bench, coverage and mutation checks pass on the final
  testbench.
- The top: routed with no router violation. A whole sign-off run on the
  layout of commit 60bb9b1 passed 28 checks, among them slack in both modes
  at every corner (+0.603 ns setup, +0.045 ns hold), crossings, LVS, the
  bench, coverage (99.58% of lines, 99.42% of branches), mutants, gate-level
  simulation, power (242.4 mW) and IR drop; drc and electrical failed, see
  below. Its figures stand in [runs/signoff.csv](runs/signoff.csv).
- Clock report: skew, insertion, forwarded skew and hold-cell share meet
  their targets at both corners.
- The scan shift simulation passes through all 40 chains of the routed
  netlists, the four-state reset check passes on the RTL and the routed
  netlists, and the last netlist of each level is equivalent to its RTL.

Open, each listed in [signoff/pending](signoff/pending) where it fails:

- The top's DRC: one NW.b1 marker under the pass-map SRAM, which the
  sign-off command checks as a black box that keeps its n-wells without
  their taps. This is listed as a fault of the command. The kit's own deck
  on the top's GDS with the whole SRAM finds no marker there; `make
  sram-wells` runs that check and stands in for the command's at the SRAM.
- The top's electrical check: 88 pins over the top's own 0.75 ns slew
  limit, worst 0.929 ns, behind the partitions' output buffers, which are
  sized for the 10 fF load of the partition's budget.
- Flat timing: setup -0.007 ns at one endpoint at the slow corner; hold
  -0.033 ns at 16 scan hops from the first stripe stage into the CRC
  checkers at the fast corner, because the side taps hang on the partitions'
  leaf nets, which in flat timing carry the partitions' real clock pin load;
  the partition budgets are missed at `lb_line` of partitions 0 and 1 (4.70
  and 4.35 ns of 4.0), since the realignment controller sits beside partition
  3, and at `trn_tap_cmd` of partition 2 (0.056 ns early at the fast corner).
- Known RTL faults, each shown by a testbench run that fails and is kept out
  of the regular list: a forwarded clock that stops before `CONFIRM` hangs
  the sequencer and then the APB bridge (`+test=dead_clock`), and one that
  stops for 150 cycles in traffic trips the deskew FIFO's pointer-step
  assertion (`+test=clock_stop`).
- Weaknesses found and not yet answered: the bench runs the forwarded
  clocks at 0 and 180 degrees only (random phases only in the FIFO unit
  test); `DROP_FULL` cannot be reached from the pins; same-cycle collisions
  (APB and sequencer REPAIR writes, W1C against a hardware set,
  `lb_release` with `lb_drop`) are not timed to the cycle from the pins;
  the aligner stalls if a lane stops delivering words mid-line; the scan
  chain-end crossing entry names the flop that happens to end the APB chain;
  the strict antenna deck of the tools' notes has not been run on the top.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the sign-off command's design, bench, coverage and
mutation checks at both levels, the deskew FIFO unit test, the flow at full
size through detailed routing and GDS at both levels, the sign-off command's
early checks on the placed databases, the floorplan and scan check, the
equivalence of the last netlist of each level with its RTL, the scan shift
simulation and the reset check. It prints how many steps passed and failed.

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL, through the sign-off command |
| `make fifo-test` | deskew FIFO unit test at depths 4, 6, 12, 16 and 20 |
| `make synth` | synthesis of both levels |
| `make place`, `make gds` | floorplan, grid, scan, placement, clock tree, routing and GDS of both levels, with the partition's views |
| `make early` | the sign-off command's constraint checks on the placed levels |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make equivalence` | equivalence of the last netlist of each level with the RTL |
| `make scan-shift`, `make reset-check` | scan shift through every chain, four-state reset check |
| `make flat-timing`, `make clock-report` | flat timing and the partition budgets across both levels, and the clock report |
| `make signoff` | every level to GDS, the sign-off command at each level, and the project's own checks |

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
| [doc/integration.rst](doc/integration.rst) | bring-up sequence, port budgets, pin order, supply connection, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | faults found in review, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each that decided something |
