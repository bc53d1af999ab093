Release 1.0.1: runs from a clean checkout
=========================================

Release 1.0.1 keeps the layout of release 1.0 and changes the testbench: a
register-access process that cut its compile time from 27 to about 4
minutes, shorter repeated stimulus, and the checks that answer the mutation
survivors (`mutation record <2026-12-24-mutants.rst>`_, `run-time record
<2026-12-25-bench-time.rst>`_). No RTL, constraint or layout input changed.

Whole sign-off from a clean checkout
------------------------------------

A fresh clone of commit 9edfe67, with ``build/`` linked to an empty folder
and HOME set to an empty folder, ran ``make signoff THREADS=8``. CI ran
beside it for its first 29 minutes. It rebuilt both levels from the RTL to
GDS, wrote the partition's views and passed as a whole in 126 minutes:

.. code-block:: text

   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS d2d_rx: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  drc          3 of 3 items passed, 5044 s        (top)
   PASS  record       18 of 18 items passed, 0 s         (each level)
   Flat timing: PASS
   Clock report: PASS
   scan shift: 8 passed, 0 failed
   scan shift: 40 passed, 0 failed
   SRAM wells: pass
   make signoff exit 0 after 126 min

Both levels compared their figures with the committed record (18 of 18).
Every layout figure came out as at release 1.0. The power figures moved with
the workload run's new clock phases and length, within the record's
tolerance.

.. list-table::
   :header-rows: 1

   * - figure
     - d2d_stripe
     - d2d_rx
   * - setup slack, sign-off
     - +0.120 ns
     - +0.416 ns (partitions as views)
   * - hold slack, sign-off
     - +0.028 ns
     - +0.093 ns
   * - coverage, lines / branches
     - 99.47% / 99.00%
     - 99.61% / 99.10%
   * - mutants caught, all / control
     - 100% (30 of 30, 2 proved equivalent) / 95%
     - 90% (27 of 30, 1 proved equivalent, 1 set aside) / 100%
   * - testbench runs, in all
     - 71 s
     - 67 s
   * - static IR drop
     - 0.10%
     - 0.47%
   * - power
     - 52.4 mW (52.0 at 1.0)
     - 242.0 mW (240.3 at 1.0)
   * - die area
     - 1.486 mm2
     - 6.986 mm2
   * - flat timing, setup (slow) / hold (fast)
     - both levels: +0.216 ns func, +0.466 ns shift / +0.014 ns
     -
   * - core skew, slow / fast
     - both levels: 0.514 / 0.332 ns, insertion at most 2.825 ns
     -
   * - forwarded-clock skew, slow / fast
     - 0.459 / 0.219 ns
     -
   * - hold cells, share of cell area
     - 0.98%
     - 1.76%

The top's mutation check left mutants 10, 16 and 30 as survivors, set 24
aside and proved 26 equivalent, as the mutation record expects. The
partition's left only mutant 101 in control logic (the FIFO's full-flag
clear, which no transfer within the interface reaches).

Release runs
------------

The release runs followed in the same checkout and build folder, pulled to
commit 5309db0. Between 9edfe67 and that commit only documents, records,
the collision checks, ``eco/`` and one include line of the Makefile changed,
none of them an input of the sign-off command. One
level at a time, partition first, with HOME set to the same empty folder:

.. code-block:: text

   signoff run signoff/d2d_stripe.toml -j 8 --release --out build/signoff/d2d_stripe.release
   PASS  mutants      2 of 2 items passed, 717 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (12 min)

   signoff run signoff/d2d_rx.toml -j 8 --release --out build/signoff/d2d_rx.release
   PASS  drc          3 of 3 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 1217 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_rx: 31 passed; not applicable: frozen, rebuilt, faults                     (20 min)

The partition's release run caught 30 of 30 (two more proved equivalent)
and 19 of 20 in control logic. The top's caught 27 of 30, with mutants 24
and 26 both proved equivalent this time and 10, 16 and 30 surviving, and 20
of 20 in control logic. The testbench's runs took 66 s and 74 s in these
runs.

CI
--

``.ci/run`` in a fresh clone of commit 9edfe67 with an empty HOME passed 11
of 11 steps in 29 minutes, beside the sign-off above. Its function runs gave
the same mutation results (top 27 of 30, partition 30 of 30) in 15 and 5
minutes.
