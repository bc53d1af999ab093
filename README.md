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

The routed partition `d2d_stripe` (build of commit 437a27a): lane logic and FIFOs in the north, the four line-buffer SRAMs in a 2x2 block in the south.

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/README.rst). Slack and clock figures are the layout flow's own
reports or the sign-off command's, as the table says. Figures at the top
that rest on the partition's timing view are estimates.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock, slow corner setup | 150 MHz | sign-off: partition +0.0004 ns, top +0.069 ns (with the partition's views); flat -0.448 ns (open) | partition sign-off (aface2e), top sign-off checks, flat timing (fd1aec6+) |
| hold, every corner | no negative slack | sign-off: partition +0.053 ns, top +0.048 ns; flat -0.118 ns (open) | same |
| shift mode (25 MHz) hold, slow / fast | no negative slack | partition +0.166 / +0.047 ns routed | partition through routing (437a27a) |
| core skew, both levels, SRAM clock pins in | at most 0.7 ns | 0.485 ns slow, 0.274 ns fast | clock report, top routed (fd1aec6+) |
| core insertion from the block clock port | at most 5.1 ns | at most 2.40 ns slow | clock report (fd1aec6+) |
| forwarded-clock skew per domain | at most 0.5 ns | 0.410 ns slow, 0.200 ns fast | clock report (fd1aec6+) |
| hold buffers | under 2% of cell area | partition 0.69%; top 2.78% (open) | clock report (fd1aec6+) |
| release of a line to its first output pixel | at most 9 cycles | 7 cycles | testbench workload run (c6c62ef) |
| pixels per cycle within a line, all four stripes | 16 | 16.00; 14.93 sustained over back-to-back lines | testbench workload run (c6c62ef) |
| starting utilization | 62% | partition 62.3% | first placement (2749dd4) |
| outline | under 7 mm2, about 4:1 | 5,280 x 1,323 um, 6.99 mm2, 3.99:1 | top routed (fd1aec6) |
| channels between partitions | at most 40 um | 20.16 um | first placement (2749dd4) |
| routing layers | partition to Metal5, top to TopMetal1 | held by the floorplan check | first placement (2749dd4) |
| static IR drop | 1.5% per level | partition passes the sign-off command's check; top not judged | partition simulation checks (aface2e) |
| partition size | 30,000 cells planned | 27,546 cells at `DESKEW_DEPTH` = 16 | first synthesis |
| top size | 16,000 cells planned | 12,049 cells | first synthesis |

## Status

The design is not signed off. The figures come from the runs recorded
in [runs/](runs/README.rst), made on the commits they name.

Closed:

- The specification, the interface description, the review table and the
  integration notes.
- The whole RTL at full size, both levels, with `DESKEW_DEPTH` = 16 chosen at
  the first synthesis.
- The reference model and the self-checking testbench: eleven runs that pass
  through the sign-off command at both levels, with 16.00 pixels a cycle within
  a line, 14.93 sustained and 7 cycles from release to the first pixel. The
  deskew FIFO unit test passes at depths 4, 6, 12, 16 and 20.
- Both levels placed, clock-tree built, routed and written to GDS at full size
  on the designed floorplan, with no router violation and no antenna fault.
- The mutation check passes at both levels: 26 of 30 over all modules and
  18 of 20 in control logic at each, exactly at the bar for all modules.
- The scan shift simulation passes through all 40 chains of the routed
  netlists, and the four-state reset check passes on the RTL and the routed
  netlists.
- The partition: a whole sign-off run passed lock, design, size, structure,
  equivalence, the RTL match, placement, macros, grid, routing, antennas,
  parasitics, corners, slack in both modes at every corner (+0.0004 ns setup,
  +0.053 ns hold), clocks, constraints, exceptions, LVS and DRC; bench,
  coverage, gate-level simulation, power (51.8 mW) and IR drop passed in a
  run of their own, and crossings in another.
- The top: slack (+0.069 ns setup, +0.048 ns hold, with the partition's
  views), clocks, parasitics, routing, antennas, grid, placement, macros,
  structure, crossings and the constraint checks pass.

Open, each listed in [signoff/pending](signoff/pending) where it fails:

- Electrical: at the partition two pins over their capacitance limit, and at
  both levels scan ports without a port buffer, because the chains are
  stitched after the flow buffers its ports.
- Flat timing across both levels fails: -0.448 ns of setup at the slow
  corner, from `scan_en` into the forwarded-clock flops under the crossing
  bound while its input delay carries the clock latency, and -0.196 ns on the
  SRAM read; hold -0.073 ns (func) and -0.118 ns (shift) at the fast corner.
  The partition instances' port slacks differ by up to 0.8 ns, so one set of
  budgets does not yet hold in all four.
- The top's hold cells are 2.78% of its cell area, over the 2% target.
- No whole sign-off run of the top: its DRC, LVS, gate-level simulation,
  power and IR drop are not judged yet. Coverage is measured at the partition
  only, and RTL freeze is not declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the sign-off command's function checks at both levels, the
deskew FIFO unit test, the flow at full size through placement at both
levels, the sign-off command's early checks on the placed databases, the
floorplan and scan check, and the equivalence of the last netlist of each
level with its RTL.

| target | what it does |
|---|---|
| `make bench` | the testbench's runs on the RTL, through the sign-off command |
| `make fifo-test` | deskew FIFO unit test at depths 4, 6, 12, 16 and 20 |
| `make synth` | synthesis of both levels |
| `make place` | floorplan, grid, scan, placement of both levels, partition views |
| `make early` | the sign-off command's constraint checks on the placed levels |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make eqcheck` | equivalence of the last netlist of each level with the RTL |
| `make scan-shift`, `make reset-check` | scan shift through every chain, four-state reset check |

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
| [doc/spec.rst](doc/spec.rst) | the specification: data flow, units, floorplan, clocking, sizes and margins, resets, scan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, lane protocol, collisions and resets, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | bring-up sequence, port budgets, pin order, supply connection, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | faults found in review, their fixes and the tests that cover them |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each that decided something |
