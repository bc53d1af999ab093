Release 1.1: functional ECO on the release 1.0 layout
=====================================================

Release 1.1 changes two units (the training sequencer at the top, the line
buffer in the partition) and adds spare cells, as an ECO on the routed
databases of release 1.0. This record covers the runs of ``make eco-layout``
that built it in the working build folder on 2026-12-25, the failures on the
way, and the sign-off runs of the ECO configurations.

Base
----

``make eco-base`` cloned the repository, checked out release 1.0's commit
0b5121f and ran its ``make gds abstract-stripe`` at 8 threads in
``build/eco-layout/base``. The synthesis netlists, final netlists, final DEFs
and partition views came out equal to the sums in ``eco/base.sha256``, which
are those of the release 1.0.1 build (22 minutes).

Patch
-----

``scripts/eco_patch.py`` compares the next-state cone of every register, the
cone of every macro input and every output port between the synthesis of
release 1.0 and that of the patched RTL. Both cut views go into one miter,
and SAT sweeping proves each compare output or leaves it open. The open ones
are rebuilt in the routed netlist from the new synthesis, back to registers,
macros and ports, and the cells that then drive nothing are removed. This
touches fewer cells than swapping a resynthesized unit: the sequencer alone
has 1,425 registers and many times that in gates at the top.

.. list-table::
   :header-rows: 1

   * - level
     - changed pins
     - cells added
     - cells removed
     - proof time
   * - d2d_stripe
     - 4 (``sram_enable[0..3]``)
     - 42
     - 11
     - 38 s
   * - d2d_rx
     - 54 (``step``, ``group``, ``group_failed``, ``lock_timer``, ``seq_wdata``, ``cfg_mask``)
     - 588
     - 179
     - 18 s

No register is added, so no scan or clock change follows. The first
derivation reused every routed net that kept the name of a synthesis net with
an unchanged cone. The equivalence check then found the partition's patched
``sram_enable[0]`` wrong at ``A_MEN``: the layout's repair had moved an
inverter across cell ``_21145_``, so routed net ``_02846_`` carried the
complement of its namesake. Random simulation of the cone against the new
synthesis showed 4,071 mismatches in 20,000 draws. Since then no inner net is
reused (top 391 to 588 cells added, partition 34 to 42).

Layout
------

``flow/scripts/eco_function.tcl`` applies the patch to the routed base,
places each new cell at the middle of the cells it connects to (its loads
counted three times), legalizes with every base cell locked, inserts the
spare cells (``flow/scripts/spare_cells.tcl``), and routes only the touched
nets. Three timing rounds (``flow/scripts/eco_timing.tcl``) each take the
sign-off command's parasitics, slack and electrical verdicts of the routed
ECO and repair only what those find, around the patch.

.. code-block:: text

   d2d_stripe  cells of the base 39093, added 1178 (spare 1136), removed 11, resized 0, moved 0
               base cells unchanged in place 39082 of 39093, nets routed again 357, router markers 0
     round 1   electrical: 5 pins over the slew limit (eco_cell_5/A 0.88 ns), read_slot fanout 10
               repair: 4 cells added, 0 base cells resized or moved; slack already met
     round 2   PASS electrical 19 of 19, PASS slack 39 of 39 (setup +0.111, hold +0.033 ns)
   d2d_rx      cells of the base 20126, added 1026 (spare 438), removed 179, resized 0, moved 0
               base cells unchanged in place 19947 of 20126, nets routed again 1175, router markers 0
     round 1   setup -2.525 ns (the patched step and group_failed cones), 280 pins over the slew limit
               repair: 78 cells added, 0 base cells resized or moved
     round 2   PASS electrical 19 of 19, PASS slack 45 of 45 (setup +0.033, hold +0.097 ns)

Rounds 3 found nothing at either level. Failures on the way, each fixed in
the scripts before the runs above:

- The spare script's legalization placed the still unplaced patch cells in a
  corner of each level, and the top's global route then overflowed (65,979
  over 900 nets). The spares now go in after the patch is placed.
- The repair moved one base buffer (``rebuffer7630``). Base cells are now
  locked before the repair, and a moved or resized base cell fails the round.
- The repair was free to buffer any net. At the top it buffered the reset
  tree, and recovery slack fell from +0.416 to -0.119 ns, which the next
  round did not repair because its check looked for setup and hold misses
  only. Nets that reach no patch cell are now held, and a recovery or removal
  miss asks for the setup or hold repair.
- The in-session timing, both modes at both corners at once, reads hold into
  SRAM data pins at the slow corner in shift mode 0.31 to 0.35 ns short, on
  the release 1.0 layout as well. The sign-off command, one mode and corner a
  session, does not, so the repair follows its verdicts and not the
  session's. The cause was not traced.

Equivalence
-----------

The equivalence checker (wall-time budget 3,600 s, scan_en held at 0) proved
each final netlist equal to the patched RTL and exited with 0: the partition
with its 4 SRAMs as boxes, the top with its SRAM and the four partitions as
boxes, from a reset. The spare registers are reported without partner, as expected for registers
that no port rests on.

Sign-off
--------

Whole runs of the ECO configurations with ``--record``, partition first, in
the working build folder. The partition's layout is that of the run above
before the last changes to the timing rounds (see the README's release 1.1
section), the top's that of commit c7c9776.

.. code-block:: text

   d2d_stripe_eco  SIGNOFF PASS: 29 passed; not applicable: rebuilt, levels, goals, faults, record
     frozen     ports, pins, pin_order, outline, clock_tree, placement: 0 changes
                cells_added 1182, cells_removed 11, cells_resized 0, cells_moved 0, nets_rerouted 934
                clock_tree: frozen.except allows 71 changes (the spare registers)
     mutants    all 100 %, 30 of 30 caught (2 others proved equivalent); control 95 %, 19 of 20
     coverage   lines 99.469 %, branches 99.003 %
     figures    setup_slack_ns=0.11119 hold_slack_ns=0.033173 power_mw=52.437 cell_area_um2=8.8974e+05
     drc        3 of 3 items passed, 1567 s

   d2d_rx_eco      SIGNOFF PASS: 31 passed; not applicable: rebuilt, faults, record
     frozen     ports, pins, pin_order, outline, clock_tree, placement: 0 changes
                cells_added 1255, cells_removed 179, cells_resized 0, cells_moved 0, nets_rerouted 2549
     levels     build/signoff/d2d_stripe_eco/report.json says PASS
     mutants    all 90 %, 27 of 30 caught (2 others proved equivalent); control 100 %, 20 of 20
     coverage   lines 99.35 %, branches 98.75 %
     figures    setup_slack_ns=0.20462 hold_slack_ns=0.097035 power_mw=242.17 cell_area_um2=3.734e+05
     ir         0.472 % (at most 1.5)
     drc        3 of 3 items passed, 4086 s (862 rules, 0 markers)

The own checks on both ECO layouts (``make eco-own-checks-run``) passed:

.. code-block:: text

   Flat timing: PASS   slow func setup +0.030, hold +0.147; fast func hold +0.014; slow shift setup +0.269
   Clock report: PASS  core skew 0.506 (slow) / 0.332 ns (fast), insertion at most 2.84 ns,
                       forwarded 0.459 / 0.219 ns, hold cells 0.97% (partition) / 1.71% (top)
   scan shift: 8 passed (partition), 40 passed (top); spare flops 71 and 73, none on a chain
   reset check: pass on both RTL levels (patched files swapped in) and both netlists
   SRAM wells: pass; spare check: PASS at both levels (1.51% and 1.95%)

A first flat timing run, with the top's repair aimed at 0.05 ns, failed at
-0.163 ns (``u_train_seq.step[2]`` to ``trn_tap_cmd[41]``) where the top's
own sign-off read +0.033 ns. Flat timing reads the top's paths about 0.2 ns
tighter, as at release 1.0 (+0.216 flat against +0.416 ns), so the top's
repair now keeps 0.3 ns in hand. The partition's scan shift first failed on
its 71 spare registers, which are on no chain by design. The check now counts
spare flops apart and fails if one is on a chain.

Not run: ``make signoff`` and ``make handoff`` from a clean checkout. The
hand-off scripts wrote the 26 views of the ECO's layouts in the working
build, but the hand-off check reads the frozen flow's stage stamps and does
not know the ECO's, so it was not run on them.

Release runs in the same build folder, commit 4e2ddda (the record of both
levels committed):

.. code-block:: text

   signoff run signoff/d2d_stripe_eco.toml --release   SIGNOFF PASS d2d_stripe_eco: 30 passed   record 18 of 18   12 min
   signoff run signoff/d2d_rx_eco.toml --release       SIGNOFF PASS d2d_rx_eco: 32 passed       record 18 of 18   19 min

``.ci/run`` in fresh clones with an empty HOME passed 13 of 13 steps on
commit c7c9776 (26 min), on 4e2ddda (27 min, beside the release runs) and
on 2880ae1 (27 min), after the ECO stages came to share their procedures.

After the release runs the partition was rebuilt in the same build folder
with the scripts of commit fa2684d (``make eco-layout-stripe``), to see
whether the committed flow makes the signed-off partition. It does not. The
first timing round adds a buffer (output net ``net21427``) for the fanout
of ``u_datapath.u_line_buffer.write_slot[0]``. In the signed-off build, whose
timing rounds did not yet lock the base cells and hold the nets outside the
patch, that buffer took four pins of base cells (``_20495_`` among them) and
left the base buffer ``rebuffer13538`` and the patch's cells on the
register's net. In the rebuild it takes ``rebuffer13538`` and the patch's
cells, and the base cells keep their net. Eight connections differ, the netlists are otherwise equal, and the sign-off
command's slack and electrical checks pass on the rebuild (setup +0.11118,
hold +0.033187 ns against +0.11119 and +0.033173). The signed-off files
were put back in the build folder, and release 1.1 needs a clean ``make
signoff`` before it is released.

The ECO stages were then made to share their procedures
(``flow/scripts/eco_common.tcl``, commit e1d3db8). The partition rebuilt with
them came out equal to the one rebuilt with commit fa2684d, byte for byte in
DEF, netlist and the three timing views, and ``make spare-test`` gave the
same clusters and no marker. The signed-off files were put back again.
