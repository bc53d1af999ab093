# d2d_rx, scan shift mode

source /opt/signoff/sdc.tcl

set period 40.0

# Clocks
# scan_mode makes the APB and forwarded-clock muxes select clk_core, so clk_core clocks every register.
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
set_case_analysis 1 [get_ports scan_mode] ;# clk_core at every clock mux, reset synchronizers bypassed
set_case_analysis 0 [get_ports {phy*_rx_clk apb_pclk}] ;# the tester holds the PHY and APB clocks still in scan
# scan_en stays free. With it high the chains shift, and with it low the capture paths between the former clock
# domains are timed as paths of one clock, hold included.

# Drivers and loads
# A timing view is written without the set_driving_cell line, which would otherwise count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew
# The buses to the outer partitions run up to 2.6 mm along the south band. A limit far under the library's
# 2.5 ns makes the repair buffer such a wire along its length rather than leave it on one small driver. At
# 1.2 ns the wires from partition 0 to the realignment controller took 5.5 ns of the partition's 4.0 ns budget.
set_max_transition 0.75 [current_design]

# Ports on clk_core
# The tester drives and samples every port on clk_core, a quarter of the period from the block's registers,
# and scan_en a tenth. The partitions' budgets leave the outside 60% of the period at their inputs and outputs
# and 40% at scan_en, so the south band keeps at least 12 ns on each path.
set core [at_mean_arrival clk_core]
set inputs [get_ports {phy*_rx_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
set_input_delay {*}$core -max [expr {0.25 * $period}] $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs [get_ports {phy*_tap_ctrl* isp* apb_prdata* apb_pready apb_pslverr irq scan_out*}]
set_output_delay {*}$core -max [expr {0.25 * $period}] $outputs
set_output_delay {*}$core -min 0.0 $outputs
set_input_delay {*}$core -max [expr {0.1 * $period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Resets
# With the synchronizers bypassed, both resets reach every clear pin of their domains straight, and the tester
# moves them apart from the clock. They keep the functional bound of one core period, with removal unchecked.
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n apb_presetn}]
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {rst_core_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_core_n apb_presetn}] ;# never moved together with a clock edge in test
