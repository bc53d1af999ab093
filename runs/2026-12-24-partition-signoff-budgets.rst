Partition sign-off with the output load and slew budgets
========================================================

``signoff run signoff/d2d_stripe.toml --record`` on the layout of commit
2640159 (the partition's layout inputs are those of commit 55afb82), in a clean
checkout of that commit, 6 cores, 33 minutes. Verdict: SIGNOFF PASS, 28 checks
passed.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 470 s
   PASS  electrical   19 of 19 items passed
   PASS  crossings    14 of 14 items passed
   PASS  coverage     3 of 3 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 1951 s
   SIGNOFF PASS d2d_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A first whole run on commit f8dd7c3 passed 27 checks and failed crossings:

.. code-block:: text

   fail other/u_datapath.g_lane[*].u_fifo.u_write_pointer.code: u_datapath.g_lane[*].u_fifo.g_word[*].bits_low:
        matches no crossing that an earlier entry has not taken

The new placement stitched the two forwarded chains to end on FIFO write
pointers only, so the entry's second name, a FIFO word that had ended a chain,
matched nothing. The entry now names the write pointers alone (commit ff2e31f),
and the crossings check passed on its own before the second whole run. The same
happened at the top, whose chain now ends on an APB read data register.

.. list-table::
   :header-rows: 1

   * - figure
     - e55435b
     - 2640159
   * - setup slack, slow
     - +0.067 ns
     - +0.110 ns
   * - hold slack
     - +0.023 ns
     - +0.045 ns
   * - cell area
     - 867,055 um2
     - 874,575 um2
   * - power
     - 52.6 mW
     - 52.5 mW
   * - IR drop, VDD / VSS
     - 0.107%
     - 0.122% / 0.134%
   * - coverage, lines / branches
     - 98.97% / 98.54%
     - 99.41% / 98.91%
   * - mutants, all / control
     - 86.7% / 90%
     - 86.7% / 85%

The strict antenna deck found no marker in the partition's GDS of the same
layout (``make antenna-strict-stripe``).
