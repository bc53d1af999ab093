# d2d_stripe, scan shift mode

source /opt/signoff/sdc.tcl

set period 40.0

# Clocks
# scan_mode makes the forwarded-clock mux select clk_core, so clk_core clocks every register.
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
set_case_analysis 1 [get_ports scan_mode] ;# clk_core at the forwarded mux, reset synchronizers bypassed
set_case_analysis 0 [get_ports phy_rx_clk] ;# the tester holds the forwarded clock still in scan
# scan_en stays free. With it high the chains shift, and with it low the capture paths between the former clock
# domains are timed as paths of one clock, hold included. The forwarded registers sit behind the mux and a tree
# of their own, so a capture from the core registers into them is where hold is at risk.

# Drivers and loads
# A timing view is written without the set_driving_cell line, which would otherwise count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Output load budget
# The top's wire from a partition output to its first buffer carried up to 0.118 pF (scan_out[0] of u_stripe1,
# the top's routed layout of commit 60bb9b1). The budget of 0.150 pF keeps a quarter in hand, and the ports'
# buffers are sized for it.
set_load 0.150 [all_outputs]

# Slew
# The top's own limit holds inside as well, so that a register far from its port is buffered along the way
# and the port's slew stays under 0.75 ns at the budget load. With the library's 2.5 ns the cfg_rdata nets
# inside reached 0.14 pF on one driver and 0.93 ns at the pins.
set_max_transition 0.75 [current_design]

# Ports on clk_core
# The same shares of the period as in functional mode: 60% outside for inputs, which go into a register, and
# for outputs, which come from one; 40% outside for scan_en, whose tree reaches every scan flop and clock gate.
# The lanes are captured on clk_core through the mux here.
set core [at_mean_arrival clk_core]
set inputs [get_ports {phy_rx_data* lb_release lb_drop trn_tap_cmd* trn_check cfg_sel cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$core -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs [get_ports {phy_tap_ctrl* out_* lb_count* lb_line* lb_busy lb_run_start lb_lost lb_next_valid lb_next_follows trn_pass* trn_done cfg_rdata* cfg_ready cfg_irq scan_out*}]
set_output_delay {*}$core -max [expr {0.6 * $period}] $outputs
set_output_delay {*}$core -min 0.0 $outputs
set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Core reset
# With the synchronizers bypassed, rst_core_n reaches every clear pin straight, and the tester moves it apart
# from the clock. It keeps the functional bound of one core period, with removal unchecked. The top's wire from
# the south pin to the outermost partition takes up to 1.5 ns of that bound, so the partition's own tree gets
# the rest.
set_input_delay 1.5 -clock clk_core [get_ports rst_core_n]
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n] ;# never moved together with a clock edge in test
