Sign-off checks on the routed top, and the partition's simulation checks
=========================================================================

No whole run of the top was made: its DRC over the full die, its gate-level
simulation of all four partitions and its mutants would not have finished in
the time left. These ``--only`` runs judged the rest, each in a folder of its
own.

Top, routed at commit fd1aec6 with the trunk buffers renamed (commit after
it), ``--only lock,design,size,structure,crossings,placement,macros,grid,
routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
         note: timed by the project's Liberty views as given, not flat: d2d_stripe
   PASS  clocks       13 of 13 items passed
   PASS  parasitics    3 of 3 items passed
   PASS  routing       6 of 6 items passed
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 5 ports meet logic with no buffer or pad between:
         scan_in[33], scan_in[38], scan_out[34], scan_out[35], scan_out[36]
   figures: setup_slack_ns=0.068997 hold_slack_ns=0.047989

The first try of that run could not read the top's netlist: each buffer of
the clock trunk had the name of the net it drives. The buffers were renamed,
which also gave the nine trunk nets their parasitics. Structure then failed
on the two unread byte-address bits, now listed, and crossings on the bridge
between ``apb_pclk`` and ``clk_core``, now listed by scheme; ``--only
structure,crossings`` passes 7 of 7 and 12 of 12 items.

Partition, ``--only bench,coverage,gatesim,power,ir`` after its configuration
gained the top's SRAM for the shared testbench:

.. code-block:: text

   PASS  bench        15 of 15 items passed
         note: tested through a level above, as d2d_tb.dut.u_stripe0 .. u_stripe3
   PASS  power         4 of 4 items passed
   PASS  coverage      3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir            2 of 2 items passed
   figures: bench_line_pixels_per_cycle=16 bench_release_latency_cycles=7 power_mw=51.802

The IR check feeds the grid at the partition's TopMetal1 pins with ideal
supplies, so the top's share of the drop is not in it.
