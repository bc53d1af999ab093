The project's own checks on bad inputs
======================================

Each of the project's own checks was run on a planted fault on the layout of
commit 55afb82 (commit 182c4b0 for the scripts), and each failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - result
   * - ``make flat-timing FLAT_BUDGET_TIGHTEN=2``
     - every partition budget limit tightened by 2 ns
     - ``Flat timing: FAIL``, 47 budget misses, among them
       ``FAIL slow func u_stripe0 inputs max: 3.094 at lb_drop, limit 2.000``
   * - ``make scan-shift-selftest``
     - a partition netlist with one chain cut (a scan input tied to 0), and one
       with a chain flop held in reset
     - both copies fail (``FAIL: chain runs into the constant``, ``chain N: FAIL``)
   * - ``make reset-check-selftest``
     - the line buffer's ``lb_busy`` reset removed from a copy of the RTL, and
       its reset pin tied off in a copy of the routed netlist
     - both copies fail
   * - ``make antenna-strict-selftest``
     - a gate under a 60 x 60 um Metal1 plate with no diode
       (``tests/cases/antenna_bad.py``)
     - 7 markers, ``Ant.b_Metal1`` to ``Ant.b_TopMetal2``, and the check fails
   * - ``make clock-report``
     - none planted: the real layout
     - ``FAIL d2d_rx hold cells 2.04% of cell area, limit 2.0%``
   * - ``make sram-wells``
     - the layout as the sign-off command checks it, with the pass-map SRAM
       as a black box (run record of the top's sign-off)
     - 129 markers, fails

The floorplan check was seen to fail on a bad input when it was written (run
record of the first placement); it was not rerun here.
