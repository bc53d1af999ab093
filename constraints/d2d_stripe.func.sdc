# d2d_stripe, functional mode

source /opt/signoff/sdc.tcl

set period 6.666

# Clocks
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name phy_rx_clk -period $period [get_ports phy_rx_clk]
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
set_case_analysis 0 [get_ports scan_mode] ;# functional clock at the forwarded mux, reset synchronizers in use
# The timer's clock network search passes case analysis by, so it would carry clk_core through the mux's test arm
# into the forwarded tree. Cut that arm, which scan_mode already holds off, for the tree builder and check_setup.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_mux]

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

# Lanes on phy_rx_clk
# The PHY launches the lanes on the forwarded clock, so they count from its pin and not from the registers' mean
# arrival. The forwarded tree's insertion therefore falls on hold at the capture flops.
set lanes [get_ports phy_rx_data*]
set_input_delay -clock phy_rx_clk -max 2.4 $lanes
set_input_delay -clock phy_rx_clk -min 0.0 $lanes

# Ports on clk_core
# Every input below goes into a register within one gate and every output comes from a register. The top needs
# the larger share, since the outer partitions sit about 2 mm from the top logic: 60% of the period outside
# leaves 2.5 ns inside for a port buffer, a gate and setup, or for clock to output and a buffer. Scan chains 6
# and 7 run on the forwarded clock, so in this mode their ports fall under the crossing bound below.
set core [at_mean_arrival clk_core]
set inputs [get_ports {lb_release lb_drop trn_tap_cmd* trn_check cfg_sel cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$core -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs [get_ports {phy_tap_ctrl* out_* lb_count* lb_line* lb_busy lb_run_start lb_lost lb_next_valid lb_next_follows trn_pass* trn_done cfg_rdata* cfg_ready cfg_irq scan_out*}]
set_output_delay {*}$core -max [expr {0.6 * $period}] $outputs
set_output_delay {*}$core -min 0.0 $outputs

# scan_en fans out to every scan flop and clock gate through a tree of its own, and a clock gate sees the clock
# ahead of the registers, so it keeps 60% of the period inside.
set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Core reset
# rst_core_n is asserted at any time and released through a synchronizer in each domain, so it is bounded to one
# period with removal unchecked.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n] ;# release is retimed by the reset synchronizers

# Crossings between phy_rx_clk and clk_core
# The domains are mesochronous with unknown phase. FIFO pointers cross in Gray code and handshakes through
# synchronizers, and FIFO words and held status are read only after a synchronized flag, so one period bounds
# the skew between the bits of a crossing word.
set_max_delay $period -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks clk_core] ;# unrelated phase, no hold relation
# The repair map crosses the other way as a static value, which changes only while the datapath reset holds the
# repair stage. The datapath reset, the training window's start and the register read requests cross through
# synchronizers, so the same one-period bound serves.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks phy_rx_clk] ;# unrelated phase, no hold relation
