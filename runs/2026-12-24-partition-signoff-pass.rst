Partition signed off
====================

The partition was rebuilt with three changes and then passed a whole
``signoff run signoff/d2d_stripe.toml --record`` (6 cores, 33 minutes, the DRC
deck 6 of them). The run was made in a clean checkout of commit e55435b, with
the layout built from the same sources. Verdict: SIGNOFF PASS, 28 checks
passed; frozen, rebuilt, levels, goals, faults and record are not applicable,
and the record wrote ``runs/signoff.csv``.

Changes
-------

- Read registers. Each SRAM's 48 ``A_DOUT`` registers are set in front of
  their pins before global placement and held there while the rest is placed
  (``flow/scripts/sram_registers.tcl``, released by
  ``flow/scripts/place_release.tcl``). Before, the placer drew them into the
  gap between the macros, up to 0.17 pF from their pins, which put an
  ``A_DOUT`` pin at 67.6 fF (limit 64) and left the read path +0.0004 ns.
- Scan port buffers. The stitcher now buffers every scan port that the flow
  left bare, keeping the port's own net. A first version moved the port onto a
  new net, which a netlist writes as a second driver; the structure check
  failed it (8 undriven buffer inputs, 6 ports with fighting drivers) and the
  stitcher was mended before this run.
- Capacitance margin. Repair keeps 20% of each limit in hand, since sign-off's
  slow extraction reads about 11% more load than the flow's estimate.

Result
------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  crossings    14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage      3 of 3 items passed
   PASS  mutants       2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power         4 of 4 items passed
   PASS  ir            2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc           3 of 3 items passed
   SIGNOFF PASS d2d_stripe: 28 passed

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (aface2e)
     - this run (e55435b)
   * - setup slack, slow, func
     - +0.0004 ns
     - +0.067 ns
   * - hold slack, worst of all modes and corners
     - +0.053 ns
     - +0.023 ns (shift, fast)
   * - electrical items
     - 16 of 19
     - 19 of 19
   * - cell area
     - 858,760 um2
     - 867,055 um2
   * - lines and branches covered
     - not run in that run
     - 98.97% and 98.54%
   * - mutants caught, all and control
     - not run in that run
     - 86.7% and 90.0%
   * - power, workload run
     - 51.8 mW (run of its own)
     - 52.6 mW
   * - static IR drop
     - passed (run of its own)
     - 0.107% (1.28 mV)

The power figure rests on activity from a run without cell delays, so glitch
power is left out, as the command notes.
