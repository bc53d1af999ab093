Release 1.0: runs from a clean checkout
=======================================

Release 1.0 was run twice. The first time, on the machine of the earlier
runs, only the top's release run was left to make. That machine was then
replaced, and every result was made again on the new one from a fresh clone
with an empty build folder and an empty HOME folder.

Top release run on the first machine
------------------------------------

The top's release run was made in the clean checkout of the sign-off from a
clean checkout, pulled to commit ce45898. Between commit 0b5121f and that
commit only documents, records and one Makefile comment changed, so every
layout stage found its inputs unchanged and the run read the layout of
commit 0b5121f:

.. code-block:: text

   signoff run signoff/d2d_rx.toml -j 8 --release --out build/signoff/d2d_rx.release

   PASS  lvs          11 of 11 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1056 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1654 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_rx: 31 passed; not applicable: frozen, rebuilt, faults

It took 34 minutes at 8 jobs, and every one of the 16 recorded figures came
out equal to the record. A first attempt had HOME unset rather than pointing
at an empty folder. The sign-off command's layout extractor then crashed at
start-up (exit -11, right after reading its start-up file), and LVS ended in
an error. That run was stopped and made again as above. An unset HOME is not
how CI or a developer runs the command, so no change to the project came of
it.

Everything again on a new machine
---------------------------------

On the new machine the build folder and every earlier result were gone. A
fresh clone of commit 5026dbe, with ``build/`` linked to an empty folder and
HOME set to an empty folder, ran ``make signoff THREADS=8``. It rebuilt both
levels from the RTL to GDS (both GDS files within five minutes of the start),
wrote the partition's views, and ran every step. It passed as a whole in 142
minutes:

.. code-block:: text

   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (29 min)
   SIGNOFF PASS d2d_rx: 31 passed; not applicable: frozen, rebuilt, faults                     (98 min in DRC)
   Flat timing: PASS
   Clock report: PASS
   scan shift: 8 passed, 0 failed
   scan shift: 40 passed, 0 failed
   reset check: pass on d2d_rx gates build/dft/reset/gates_top/d2d_rx.v
   SRAM wells: pass
   make signoff exit 0 after 142 min

Both level runs compared their figures with the committed record (18 of 18
items at each level) and every figure came out as before, so the layout made
on the new machine is the layout of commit 0b5121f to the last digit that the
reports print.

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
     - 90% / 90%
     - 86.7% / 100%
   * - static IR drop, VDD / VSS
     - 0.10% / 0.10%
     - 0.46% / 0.47%
   * - power
     - 52.0 mW
     - 240.3 mW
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

CI ran twice in fresh clones with an empty HOME, beside the sign-off runs:
11 of 11 steps passed on commit 5026dbe (43 minutes) and again on commit
a54084e (40 minutes), which adds the collision checks at a 1 ns/1 ps time
scale. After the release runs, CI passed once more, alone, on commit
f71f9f2 (11 of 11 steps, 33 minutes). Besides records, that commit differs
from the release runs' commit only in the collision checks, which no longer
repeat the TRAIN_START register and value; their collision lines are the
same.

Release runs
------------

The release runs followed in the same checkout, pulled to commit aa85c45,
whose layout inputs are those of commit 5026dbe. The partition's first
release run passed (29 checks, 19 minutes). Then two mistakes spoiled the
build folder:

- ``make handoff THREADS=4`` and ``make antenna-strict`` (8 threads) were
  started together while the top's release run was reading the folder. The
  thread count is part of every stage's command, so both makes rebuilt the
  layout, in the same folder at once. The first stopped in the partition's
  grid step (``pdn.tcl, 3 ORD-0007``), and the top's release run ended with
  errors in power and IR drop. All three were stopped and their results
  dropped.
- The layout folders were removed and rebuilt with one make at 8 threads
  (4 minutes). The DEFs, netlists and partition views came out equal to the
  byte to those that ``make signoff`` had signed off (the sums in its
  reports). The GDS files differ, since each carries the date it was
  written in its header.
- The top's release run on that build failed, because no run of the
  partition had judged the partition's new GDS:

  .. code-block:: text

     ERROR lvs          11 of 12 items passed, 585 s
             error inside/d2d_stripe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
     FAIL  drc          3 of 4 items passed, 2474 s
             fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: ...' at (5229.00, 422.94) in d2d_rx ...
     FAIL  levels       0 of 1 items passed, 0 s
             fail d2d_stripe: no run of its own has judged this GDS; see 'signoff help levels'
     FAIL  record       17 of 18 items passed, 0 s
             fail power_mw: 32.146, recorded as 240.25 (within 4.81)
     SIGNOFF FAIL d2d_rx (not signed off): 27 passed; failed: drc, lvs, levels, record

The partition's release run was then made again on the rebuilt GDS, and the
top's after it, as ``make signoff`` orders them:

.. code-block:: text

   signoff run signoff/d2d_stripe.toml -j 8 --release --out build/signoff/d2d_stripe.release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (20 min)

   signoff run signoff/d2d_rx.toml -j 8 --release --out build/signoff/d2d_rx.release
   PASS  drc          3 of 3 items passed, 730 s
           note: black boxes, not checked inside: d2d_stripe (passed in .../signoff/d2d_stripe.release/report.json)
   PASS  lvs          11 of 11 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS d2d_rx: 31 passed; not applicable: frozen, rebuilt, faults   (27 min)

Every recorded figure came out equal to the record at both levels (setup
+0.416 ns, hold +0.093 ns and power 240.25 mW at the top; +0.120 ns,
+0.028 ns and 52.0 mW in the partition).

``make handoff`` (26 views, check passed) and ``make antenna-strict`` (0
markers at both levels, 26 minutes) passed on the rebuilt layout, before the
release runs above.

The README now says that a make with another thread count rebuilds every
stage and that one make at a time may run in a build folder.
