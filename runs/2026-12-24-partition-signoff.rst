First whole sign-off of the partition
=====================================

``signoff run signoff/d2d_stripe.toml`` on the routed partition of commit
437a27a (layout unchanged through commit aface2e), 4 cores, about 40 minutes,
most of it the DRC deck (2,248 s). Verdict: SIGNOFF FAIL, 20 checks passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing       6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc           3 of 3 items passed
   PASS  rtl           6 of 6 items passed
   PASS  equiv         6 of 6 items passed
   FAIL  electrical   16 of 19 items passed
   FAIL  crossings     2 of 4 items passed
   ERROR bench         0 of 1 items passed   (the bench does not build)
   figures: synth_cells=27720 cell_area_um2=8.5876e+05 setup_slack_ns=0.000421
            hold_slack_ns=0.052981 timed_endpoints=65628

Also passed: lock, design, size, structure, grid, antenna, placement,
macros, parasitics, corners, exceptions, constrained, sdc. Not applicable:
rebuilt, frozen, levels, goals, faults.

Causes and what followed:

- bench, coverage, mutants, gatesim, power and ir could not build the bench:
  the shared testbench simulates the whole top, whose pass-map SRAM had no
  ``[[macro]]`` entry in the partition's configuration. The entry was added
  in commit aface2e; these checks are rerun on their own.
- crossings: about 14,900 crossings had no entry. They are now listed by
  scheme (synchronizers, qualified FIFO words and held data, the static repair
  selects, the scan-mode reset bypass and chain ends), and
  ``--only crossings`` passes 14 of 14 items.
- electrical: a repair buffer drives 332.4 fF (limit 300), an SRAM
  ``A_DOUT[8]`` pin sees 67.6 fF (limit 64), and seven ``scan_out`` ports meet
  chain flops without a port buffer, because the chains are stitched after the
  flow buffers its ports. Open, in ``signoff/pending``.
- record: no row in ``runs/signoff.csv`` yet, since the run is not clean.

The sign-off command's own slack (+0.000421 ns setup, +0.053 ns hold, over
every mode and corner) is tighter than the flow's final report (+0.100 ns,
+0.067 ns).
