Mutation checks
===============

The sign-off command's mutation check draws 30 mutants over all modules (26
must be caught) and 20 in control logic (14 must be caught).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules
     - control logic
   * - first bench (commit c6c62ef)
     - d2d_rx
     - 20 of 30
     - 17 of 20
   * - better tests (commit 3389fd5)
     - d2d_rx
     - 26 of 30 (24 caught, 2 hung)
     - 18 of 20
   * - better tests (commit 3389fd5)
     - d2d_stripe
     - 24 of 30
     - passed
   * - LOST_HI and holding-flag checks (next commit)
     - d2d_stripe
     - 26 of 30
     - 18 of 20

The first run's survivors were answered with tests written from the interface
description: a lane slip in every group with recovery, REPAIR refusal and
COUNT_CLEAR in every group, eye logs whose rise taps reach 8 to 15, header
votes of 13 against 11 split between the lane halves and 12 against 12, a
clear of every top counter by a write, repair maps with only lane B valid,
and a core reset in scan mode that must clear every domain (a new run,
``scan_reset``).

Still surviving at the top: an ALIGN_RESTART seen one cycle late (one extra
word per lane inside a cut-off line, which the model cannot time without
ambiguity), the training window's busy flag (the sequencer never starts a
window while one runs), the repair stage's valid flags without reset (written
by the first forwarded edge in reset while the FIFOs are cleared), and bit 12
of a CRC counter (4,096 bad lines). At the partition's own draw six survived
at first; checks of LOST_HI against writes to other registers and of the
aligner's holding flag while a lane is late then caught two. Still surviving
there: two in the PRBS error count, the eye log's reset, the forwarded clock
mux's select, and in control logic the FIFO's full-flag clear and the PRBS
check enable. Both levels meet the bar exactly, so one lost catch fails it.

The eleven runs take 32 to 51 s of CPU in all, depending on the machine's
load; the note that runs over 40 s slow the mutation check applies.
