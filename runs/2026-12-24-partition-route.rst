Partition through routing
=========================

``make route`` and ``make gds-stripe`` at commit 437a27a, 8 threads, 13.3
minutes of wall time for the partition. Slack is from the final database with
extracted parasitics, at the slow corner (1.08 V, 125 C, max RC) and the fast
corner (1.32 V, -40 C, min RC).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - hold fast (ns)
     - shift hold slow / fast (ns)
     - other
   * - placement, ideal clocks
     - +0.130
     - not timed
     - not timed
     - 74% utilization
   * - clock tree, before repair
     - -0.747
     - -0.441
     - -0.085 / -0.034
     - hold slow -0.816
   * - clock tree, after repair
     - met
     - met
     - met
     - 505 hold cells
   * - global route
     - +0.094
     - +0.014
     - +0.074 / +0.014
     - overflow 1,539 tracks, cleared by the router
   * - final
     - +0.100
     - +0.067
     - +0.166 / +0.047
     - fast setup +1.58

Congestion. The first global route overflowed by 4,716 tracks, all in the
86 um gaps between the upper SRAMs and over them: the read and write
registers of the line buffer sit north of the SRAM block, so 310 nets have
to pass about 215 gap tracks. A placement region for the line buffer, a
region for the SRAM registers, opening the channel and partial blockages
each made it worse (11,000 to 22,000 tracks). Giving the gaps all their
Metal2 and Metal4 tracks left 875 to 1,539 tracks of overflow over the
SRAMs, which the detailed router cleared in about 9 minutes, so global route
is allowed to finish with congestion at this level only.

SRAM read. The read from ``A_DOUT`` into each SRAM's output register missed
by 0.66 ns at global route and 0.30 ns routed. The SRAM clocks now start
0.35 ns early (useful skew within the 0.7 ns limit), and so do the lane
capture flops of the forwarded clock, which is the plan's short first
branch. The read then met by 0.10 ns.

Results of the final database:

- router violations 0, antenna violations 0;
- cell area 858,765 um2, 1,142,164 um2 with SRAMs, 77% utilization;
- hold cells 549, 5,899 um2, 0.69% of cell area (target under 2%);
- ``clk_core`` at the slow corner: registers 1.643 to 1.866 ns (mean 1.713),
  SRAM clock pins 1.431 ns, a spread of 0.44 ns with the SRAMs;
  at the fast corner registers 0.715 to 0.807 ns, SRAMs 0.612 ns;
- ``phy_rx_clk`` spread 0.406 ns slow and 0.177 ns fast (target 0.5 ns),
  the early capture flops included;
- the flow's own static drop estimate, fed from every strap, 7.4 mV on VDD and
  3.4 mV on VSS (not the sign-off figure, which feeds the grid at its pins);
- the routed netlist proved equal to the RTL.

Not run on it yet: the sign-off command, KLayout DRC and LVS, metal fill.
