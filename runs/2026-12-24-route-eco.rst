Post-route ECO on the routed top
================================

The top's sign-off run on the layout of commit 2640159 found two pins over the
0.75 ns slew limit at the slow corner, worst 1.031 ns at the end of a 0.40 pF
wire from the center column to the north strip. The flow's last slew repair
runs on the global routes, and detailed routing made that wire longer than
the global route's estimate. We added a stage after detailed routing, ``make
eco-top``, that repairs slew and load on the routed database itself
(``flow/scripts/eco_route.tcl``, settings under the eco heading of the top's
config).

The stage has to judge slew on the parasitics that sign-off reads. The router's
own extraction does not: on the same wire of the layout below (``net2479``,
1 mm of Metal5) it read 0.310 pF, as OpenRCX does, but 702 ohm against
OpenRCX's 2,661, and a slew of 0.313 ns where openroad reads 0.750 ns. Each
extraction of the ECO therefore goes through a DEF to openroad, where the
extract step of flat timing applies the platform's rules with capacitance
12% up at the slow corner and 12% down at the fast one. The router reads the
SPEF of both corners back and times the functional constraints with
propagated clocks.

Every pin over 80% of its slew or capacitance limit (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 20) starts a repair: fillers out, incremental global route,
``repair_design`` with those margins, legalization with every unchanged cell
locked, the wires of every net whose pins changed or moved removed, detailed
route, antenna repair, the flow's own mending of markers, fillers and global
connections. The result is extracted and timed again, and a further round
runs while a pin is over its limit, up to ``ECO_ROUNDS`` (2). The stage fails
on a missing input, a crash, router markers on the finished layout and slew
misses left. With no pin near a limit it writes the database unchanged.

Runs
----

All runs used a copy of the routed top of the changed RTL (commit 02a1756, its
268 hold cells match that run) in a build folder of their own, at 4 threads,
with the script of commit 2ff01b6. ``ECO_SLEW_LIMIT`` replaces the
constraints' slew limit for a trial.

.. code-block:: text

   Before: 4 pins within 20% of their slew limit, 0 within 20% of their capacitance limit
     rebuffer2478/A                                                0.7405 of  0.7500
     _14838_/B1                                                    0.6261 of  0.7500
     _14837_/Y                                                     0.6260 of  0.7500
     rebuffer5945/A                                                0.6188 of  0.7500
   Round 1: 15 cells added, 12 resized, 0 removed, 1 moved; 45 nets touched, and the wires of the 15 that still had them removed
   Round 1: 0 pins over their slew limit, 0 over their capacitance limit

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after, 0.75 ns
     - after, 0.5 ns (trial)
   * - pins over the slew limit
     - 0 (213 at 0.5 ns)
     - 0
     - 0 (13 after round 1)
   * - pins within 20% of it
     - 4 (2,967 at 0.5 ns)
     - 0
     - 26
   * - worst slew (ns)
     - 0.741 (``rebuffer2478/A``)
     - 0.591
     - 0.428
   * - cells added, resized
     -
     - 15, 12
     - 436, 772 in two rounds
   * - setup slack, slow / fast (ns)
     - +0.311 / +2.741
     - +0.311 / +2.741
     - +0.540 / +2.738
   * - hold slack, slow / fast (ns)
     - +0.181 / +0.079
     - +0.181 / +0.078
     - +0.195 / +0.017
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - run time (wall, 4 threads)
     -
     - 17.4 s
     - 31.3 s

openroad read the worst slew before the repair as 0.750 ns at
``rebuffer2478/A`` and after it as 0.594 ns (one slow-corner session on the
same SPEF, as sign-off times it), where the router's timer read 0.741 and
0.591. At a trial limit of 1.0 ns no pin was near it, and the stage wrote the
database unchanged in 8.4 s. Run again with unchanged inputs the stage said
so and did nothing, and a trial limit counts in its stamp. The final stage
then ran on the ECO's database in 8.5 s (its DEF has the 15 new nets).

``make eco-selftest`` (51 s) sees each of the stage's checks fail once, on a
missing database, on one round under a limit of 0.5 ns and on a VDD shape
placed on Metal1 over the input pin of ``input343``:

.. code-block:: text

   FAIL missing input .../eco_selftest/missing.odb
   FAIL 13 pins over their slew limit after the repair
   FAIL the router left 1 markers

Not covered
-----------

The sign-off command, flat timing and the equivalence check were not run on
the ECO's result, and the whole layout flow was not run with the new stage.
The ECO times the functional mode only, and repairs no hold: at the 0.5 ns
trial the fast hold slack fell from +0.079 to +0.017 ns. The final stage times
the shift mode afterwards. Opens are not checked beyond the router's own
markers, and capacitance misses left are listed but do not fail. The
partition has no ECO set, so its stage passes the routed database unchanged.
Besides the slew misses, the repair buffered nets for reasons of its own (set
and reset nets, nets into blocks), 15 buffers for 3 slew misses here. The
input database has 14 clock trunk buffers (``clk_core_*_buffer``) whose supply
pins are on no net, and the ECO's global connections join them.
