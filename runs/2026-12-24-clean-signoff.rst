Sign-off from a clean checkout
==============================

A fresh clone of commit 0b5121f with an empty build folder and an empty HOME.
``make signoff THREADS=7 SIGNOFF_FLAGS="--release --record"`` rebuilt both
levels from the RTL to GDS in 19 minutes and ran the project's own checks. The
sign-off command refused both level runs at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   sign-off step signoff-stripe failed
   sign-off step signoff-top failed

Every other step passed:

.. code-block:: text

   Flat timing: PASS        (setup +0.216 ns slow func, hold +0.014 ns fast, every budget met)
   Clock report: PASS       (core skew 0.514 / 0.332 ns, hold cells 0.98% and 1.76%)
   scan shift: 8 passed, 0 failed        (partition chains)
   scan shift: 40 passed, 0 failed       (top, all chains)
   reset check: pass on d2d_rx gates build/dft/reset/gates_top/d2d_rx.v
   SRAM wells: pass

The flat and clock figures equal those of the same layout built at 8 threads
in a developer's folder. The whole run of each level then followed in the
same checkout, one at a time, with ``--record``:

.. code-block:: text

   SIGNOFF PASS d2d_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record   (30 min, 7 jobs)
   SIGNOFF PASS d2d_rx: 30 passed; not applicable: frozen, rebuilt, faults, record                     (120 min, 8 jobs)

.. list-table::
   :header-rows: 1

   * - figure
     - d2d_stripe
     - d2d_rx
   * - setup slack (worst corner and mode)
     - +0.120 ns
     - +0.416 ns (partitions as views)
   * - hold slack
     - +0.028 ns (fast, shift)
     - +0.093 ns (fast)
   * - coverage, lines / branches
     - 99.47% / 99.00%
     - 99.61% / 99.10%
   * - mutants caught, all / control
     - 90% / 90%
     - 86.7% / 100%
   * - static IR drop
     - 0.10%
     - 0.47%
   * - power
     - 52.0 mW
     - 240.3 mW
   * - logic cells
     - 27,550
     - 12,362
   * - die area
     - 1.486 mm2
     - 6.986 mm2 (goal under 7)

The top's DRC took 111 minutes of its 120, most of it in two of the kit's
extra rule decks, each on one core. ``make handoff`` (26 views, check passed)
and ``make antenna-strict`` (0 markers at both levels) ran in the same
checkout. The hand-off check first failed because its list of the top's stages
lacked the post-route ECO, and passed once the ECO stage was added to it
(commit c8f65c9, no layout input changed).

The partition's release run followed, in the same checkout after the record
was committed (commit 2eda1d4), in a folder of its own:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (25 min, 7 jobs)

The top's release run was not made: its whole run takes two hours, and it
waits for the next working session.
