# d2d_rx, functional mode

source /opt/signoff/sdc.tcl

set period 6.666
set groups {0 1 2 3}

# Clocks
create_clock -name clk_core -period $period [get_ports clk_core]
foreach group $groups {
    create_clock -name phy${group}_rx_clk -period $period [get_ports phy${group}_rx_clk]
}
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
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
set_case_analysis 0 [get_ports scan_mode] ;# functional clocks at the APB and forwarded muxes, reset synchronizers in use
# The timer's clock network search passes case analysis by, so it would carry clk_core through each mux's test
# arm into the APB and forwarded trees. Cut that arm, which scan_mode already holds off, for the tree builder and
# check_setup.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_mux]

# Drivers and loads
# A timing view is written without the set_driving_cell line, which would otherwise count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew
# The buses to the outer partitions run up to 2.6 mm along the south band. A limit far under the library's
# 2.5 ns makes the repair buffer such a wire along its length rather than leave it on one small driver. At
# 1.2 ns the wires from partition 0 to the realignment controller took 5.5 ns of the partition's 4.0 ns budget.
set_max_transition 0.75 [current_design]

# Lanes on phyG_rx_clk
# Each group's lanes count from its forwarded clock at the pin, where the PHY launches them.
foreach group $groups {
    set lanes [get_ports phy${group}_rx_data*]
    set_input_delay -clock phy${group}_rx_clk -max 2.4 $lanes
    set_input_delay -clock phy${group}_rx_clk -min 0.0 $lanes
}

# PHY tap control and ISP stripes on clk_core
# Both count from the mean arrival of clk_core at the top's registers, which the tree matches to the partitions'
# registers. The PHY and the ISP must clock their capture registers with that same insertion from clk_core.
set core [at_mean_arrival clk_core]
set taps [get_ports phy*_tap_ctrl*]
set_output_delay {*}$core -max 3.0 $taps
set_output_delay {*}$core -min 0.0 $taps
set stripes [get_ports isp*]
set_output_delay {*}$core -max 3.3 $stripes
set_output_delay {*}$core -min 0.0 $stripes

# Scan ports on clk_core
# scan_en is left free, so that shift paths are timed and repaired for hold in this mode too. The test ports
# cross the south band to the partitions, whose budgets leave the outside 60% of the period at scan_in and
# scan_out and 40% at scan_en. The band's wires take about 2 ns of that, and the rest is given to the pins.
set_input_delay {*}$core -max [expr {0.2 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.2 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_input_delay {*}$core -max [expr {0.05 * $period}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# APB and interrupt on apb_pclk
set apb [at_mean_arrival apb_pclk]
set requests [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 8.0 $requests
set_input_delay {*}$apb -min 0.0 $requests
set responses [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -max 8.0 $responses
set_output_delay {*}$apb -min 0.0 $responses

# Resets
# Both resets are asserted at any time and released through a synchronizer in each domain, so they are bounded to
# one core period with removal unchecked.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_core_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_core_n apb_presetn}] ;# release is retimed by the reset synchronizers
# The stripe pipes' registers with a reset (the flags and the ISP registers) lie up to 1.5 mm from the core
# reset synchronizer. Their inputs hold the reset values in the cycle of the release and the next, which two
# assertions in the pipe check, so the release may reach them a cycle late.
set pipe_registers [get_cells -hierarchical {g_stripe*u_pipe*}]
set_multicycle_path 2 -setup -from [get_cells {u_core_reset_sync.stage2*}] -to $pipe_registers ;# inputs idle for two cycles after the release, asserted in the stripe pipe
set_multicycle_path 1 -hold -from [get_cells {u_core_reset_sync.stage2*}] -to $pipe_registers ;# removal stays on the release edge

# Crossings between apb_pclk and clk_core
# The APB bridge passes a request toggle and an acknowledge toggle through synchronizers, and address, write
# data and read data stay held until the toggle has crossed. One core period bounds the skew of a held word.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_core] ;# asynchronous clocks, no hold relation
# The acknowledge, the read data and the interrupt level cross back the same way.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_pclk] ;# asynchronous clocks, no hold relation

# Crossings inside the partitions
# These paths exist only in flat timing, where the partitions are netlists, and not where they are timing views.
if {[llength [get_cells -quiet u_stripe0/*]]} {
    foreach group $groups {
        # FIFO pointers in Gray code, synchronized handshakes and held words, as in the partition's own constraints
        set_max_delay $period -ignore_clock_latency -from [get_clocks phy${group}_rx_clk] -to [get_clocks clk_core]
        set_false_path -hold -from [get_clocks phy${group}_rx_clk] -to [get_clocks clk_core] ;# unrelated phase
        # Repair map and datapath reset, static or synchronized in the forwarded domain
        set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks phy${group}_rx_clk]
        set_false_path -hold -from [get_clocks clk_core] -to [get_clocks phy${group}_rx_clk] ;# unrelated phase
        # Scan chains 6 and 7 of each partition start on forwarded-clock registers. Their scan_in ports carry
        # data only in scan shift, where scan_mode clocks those registers from clk_core, and with scan_en low
        # no functional transfer starts at them.
        set_false_path -from [get_ports scan_in*] -to [get_clocks phy${group}_rx_clk]
    }
}
