Testbench run time
==================

The sign-off command asks for the testbench's runs to take under 40 s
together, since the gate-level and mutation checks repeat them many times.
Release 1.0's runs took 88 s at the top and 98 s at the partition in its
whole sign-off runs, and a second machine took about 180 s. The bench also
took 27 minutes to compile, once for the bench check and once for each
gate-level and mutation build.

What was changed
----------------

- Compile time. Verilator copies the body of every task that waits into each
  call, and the several hundred register checks made one coroutine of 220,000
  lines of C++. Register accesses now run in one process that the callers
  hand their request to, and the status checks walk a list of addresses. The
  coroutine shrank to 84,000 lines and the bench compiles in 3 to 4 minutes.
  Every run and the collision checks passed with the same figures; the
  ``train_repair, dead_clock`` run took 96 fewer core cycles (33,068
  against 33,164), whose cause was not traced.
- Back-to-back APB transfers. A transfer asked for on the edge that ends the
  last one now follows it without an idle cycle, as APB allows. This saves
  one of about twelve bus cycles per register access.
- Seeded forwarded-clock phases. Each time step of the simulation evaluates
  the triggers of all 3,278 clocks of the design, 3,072 of them the deskew
  FIFOs' word clock gates, so the cost of a cycle follows the number of
  distinct edge times in it. Independent phases for the four groups gave
  eight forwarded edge times a cycle and cost 2.3 times as much per cycle as
  phases on the core clock's edges. The four groups now sit a quarter period
  apart, from an offset and in an order drawn from the seed, which gives four
  edge times and about half the cost. Every group still has its own phase
  from the seed.
- Repeated stimulus. ``repair_race`` steps its APB write across the
  sequencer's in 4 trials instead of 8 (the outcome still has to change
  exactly once), ``dead_clock`` sets a lock time-out of 1,024 cycles instead
  of 4,096 before its dead group fails, and a drain waits 40 cycles instead
  of a line time before it asks the model whether every line is out.

The new checks of the mutation work added 3,200 cycles to ``train_repair``
and 2,650 to the ``scan_reset`` run (``scan_restart``).

Result
------

Each run's time in the whole sign-off runs of ``make signoff`` in a fresh
clone of commit 9edfe67, with CI running beside it (Verilator, as the
sign-off command builds it):

.. list-table::
   :header-rows: 1

   * - run
     - core cycles, 1.0
     - core cycles, 1.0.1
     - top, s
     - partition, s
   * - workload
     - 8,568
     - 8,147
     - 2.9
     - 2.9
   * - train_repair, dead_clock
     - 33,164
     - 31,516
     - 6.7
     - 6.9
   * - skew
     - 10,815
     - 10,279
     - 3.6
     - 3.9
   * - reset_bridge
     - 22,064
     - 20,807
     - 7.8
     - 7.9
   * - reset_dp
     - 11,364
     - 10,954
     - 4.2
     - 4.2
   * - fail_slip, lane_stop
     - 33,519
     - 31,613
     - 7.8
     - 8.6
   * - header, lagging
     - 26,148
     - 24,805
     - 5.9
     - 6.9
   * - apb_walk, core_stop, drop_full
     - 26,248
     - 24,248
     - 6.2
     - 7.7
   * - retrain, false_lock, clock_stop
     - 39,719
     - 37,893
     - 8.4
     - 11.0
   * - scan_reset, scan_restart
     - 2,767
     - 5,422
     - 1.3
     - 2.4
   * - drift
     - 12,725
     - 12,316
     - 6.4
     - 5.3
   * - repair_race
     - 46,132
     - 25,639
     - 6.1
     - 7.1
   * - all runs
     - 273,000
     - 244,000
     - 67 (88 at 1.0)
     - 71 (98 at 1.0)

Coverage stayed at 99.61% of lines and 99.10% of branches at the top and
99.47% and 99.00% at the partition. In the same whole runs the mutation
checks took 29 minutes at the top and 17 at the partition, against 42 and 28
at release 1.0, and in CI's function runs 15 and 5 minutes.

What is still over
------------------

The runs take 67 s and 71 s, not under 40 s. Roughly 40% of the cycles, by
a count of cycles per test step, are register accesses: a partition register
takes 10 APB access cycles through the bridge and the ``cfg`` bus, about 36
core cycles with its setup cycle, and every test ends with a comparison of
91 registers (about 2,900 cycles). About a fifth are training sweeps, 32
taps of a 128-cycle window each, fixed by the design. Most of the rest is line traffic
in which each line is a case of its own. Shortening further would mean
dropping register comparisons or cases, which the bench keeps. The limit
stays open in the README with these figures.
