# Useful skew at the partition's clock pins, built into the tree
#
# The SRAM clocks start early, which the read path (5.3 ns clock to output at
# the slow corner) and hold into the SRAM inputs both gain from. The lane
# capture flops hang early on the forwarded tree, a short first branch, which
# lowers the delay that each lane bit needs for hold against its 0 ns minimum
# input delay at the clock pin. The tree builds these latencies as skew and
# then drops them.

set sram_early 0.35
set capture_early 0.35

set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"]
set_clock_latency [expr { -$sram_early }] $srams
set capture [get_pins rx_capture*/CLK]
set_clock_latency [expr { -$capture_early }] $capture
puts "Useful skew: [llength $srams] SRAM clocks $sram_early ns early, [llength $capture] capture flops $capture_early ns early"
