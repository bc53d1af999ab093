First whole sign-off of the top
===============================

``signoff run signoff/d2d_rx.toml --record`` on the layout of commit 60bb9b1,
in a clean checkout of that commit, 8 cores, 91 minutes, of which the DRC
decks took 75. Verdict: SIGNOFF FAIL, 28 checks passed, drc and electrical
failed; the record wrote the top's figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage      6 of 6 items passed
   PASS  mutants       2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power         8 of 8 items passed
   PASS  ir            2 of 2 items passed
   PASS  levels        1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 88 pins over; worst u_stripe1/cfg_rdata[7] 0.9292 ns (at most 0.75)
   FAIL  drc           3 of 4 items passed
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                at (209.12, 23.85) in d2d_rx
   SIGNOFF FAIL d2d_rx (not signed off): 28 passed; failed: drc, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func
     - +0.603 ns
   * - hold slack, worst (fast, both modes)
     - +0.045 ns
   * - power, workload run, partitions at their own figure
     - 242.4 mW
   * - static IR drop, VDD and VSS
     - 0.63% and 0.48% (limit 1.5%)
   * - lines and branches covered
     - 99.58% and 99.42%
   * - mutants caught, all and control
     - 86.7% and 95.0%

An earlier whole run on the layout of commit 5fcbd8f had failed electrical on
93 pins (up to 1.10 ns) and on two side-tap roots at fanout 11 and 12, and
crossings on the APB chain's end; those were mended in commit 60bb9b1, as the
record of the top's boundary clocking describes. Its DRC was stopped before
it ended.

Causes of the two failures:

- electrical: the partitions' ``cfg_rdata`` and other outputs leave through
  port buffers sized for the 10 fF load of the partition's budget and drive
  the top's wire up to its first repair buffer, and the repair buffers on
  long band wires see the same slews. The 0.75 ns limit is the top's own;
  a limit of 1.2 ns passes every pin, but flat setup then falls to -0.56 ns.
  The fix belongs to the partition's output load budget.
- drc: the command checks the kit's SRAM as a black box. In its checked
  layout the SRAM's footprint holds 132 n-well shapes and none of its taps or
  diffusion, so NW.b1 takes the SRAM's bottom n-well and the cell row's
  n-well 1.66 um below it as two nets. The kit's deck (tables nwell and
  nbulay) on the same region cut from the top's own GDS, with the whole SRAM,
  finds no marker (``make sram-wells``); on the command's checked layout the
  same script finds 129 markers, 128 of them inside the SRAM's footprint,
  which the command does not count. The row stands in ``signoff/pending`` as
  a fault of the command. A keep-out of 2 um under the SRAM would also keep
  the marker away, and is left for the next layout change.
