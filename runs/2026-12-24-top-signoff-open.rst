Top sign-off on the budgeted layout
===================================

``signoff run signoff/d2d_rx.toml --record`` on the layout of commit 2640159
(layout inputs those of commit 55afb82), in a clean checkout of that commit,
8 cores, 71 minutes. Verdict: SIGNOFF OPEN, 29 checks passed, electrical open
and listed in signoff/pending. The die area goal passes.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 64 s
   OPEN  electrical   15 of 19 items passed, 64 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer1453/A 1.031 ns (at most 0.75),
              rebuffer956/A 0.7545 ns (at most 0.75)
         fail slew/func/typ_1p20V_25C: 1 pins over; worst rebuffer1453/A 0.8552 ns (at most 0.75)
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed, 0 s
         die_area_um2 6.9861e+06 (at most 7e+06)
   SIGNOFF OPEN d2d_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

DRC: the NW.b1 marker under the pass-map SRAM is gone. Rows now keep 4 um from
the SRAM, and the command's own DRC passes with the SRAM as its black box, so
the row that blamed the command is removed from signoff/pending.

Electrical: of the 88 slew misses at the partitions' ``cfg_rdata`` pins, none
is left. Two pins remain. ``rebuffer1453/A`` is the end of a 0.40 pF wire from
an ``sg13g2_inv_8`` in the center column (2,622, 601 um) to the north strip over
partition 1 (2,532, 1,315 um), which the last repair at global route saw under
its limit with the 20% margin; the detailed route is longer than the global
route's estimate. The fix is one more slew repair after detailed routing, as
an ECO stage on the routed database; it was not made in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - 60bb9b1
     - 2640159
   * - verdict
     - FAIL (drc, electrical)
     - OPEN (electrical)
   * - setup slack, slow func
     - +0.603 ns
     - +0.194 ns
   * - hold slack
     - +0.045 ns
     - +0.081 ns
   * - slew over 0.75 ns, slow
     - 88 pins, worst 0.929 ns
     - 2 pins, worst 1.031 ns
   * - DRC markers
     - 1 (NW.b1)
     - 0
   * - IR drop, VDD / VSS
     - 0.63% / 0.48%
     - 0.31% / 0.41%
   * - power (workload, typical)
     - 242.4 mW
     - 242.3 mW
   * - coverage, lines / branches
     - 99.58% / 99.42%
     - 99.58% / 99.42%
   * - mutants, all / control
     - 86.7% / 95%
     - 86.7% / 95%
