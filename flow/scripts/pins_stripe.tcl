# Partition pins
#
# PHY pins spread over the north edge in the PHY's bump order. All other
# pins face the top and sit at the center of the south edge, clk_core in
# the middle, so the same place serves all four instances.

source [file join $::env(DESIGN_HOME) scripts pin_rows.tcl]

set die [[ord::get_db_block] getDieArea]
set die_width [expr { [ord::dbu_to_microns [$die xMax]] }]
set die_height [expr { [ord::dbu_to_microns [$die yMax]] }]

# north: lanes 0 to 12, forwarded clock, lanes 13 to 25, tap control
set north {}
for { set lane 0 } { $lane < 26 } { incr lane } {
  if { $lane == 13 } {
    lappend north phy_rx_clk
  }
  lappend north "phy_rx_data\[[expr { 2 * $lane + 1 }]\]" "phy_rx_data\[[expr { 2 * $lane }]\]"
}
lappend north {*}[lreverse [bus_bits phy_tap_ctrl*]]

set north_step 20.16
set north_start [expr { ($die_width - $north_step * ([llength $north] - 1)) / 2 }]
set north_start [expr { round($north_start / 0.48) * 0.48 }]
place_pin_row $north $north_start $north_step $die_height Metal4

# south, west of the clock: test, registers and training
set west [concat \
  [bus_bits scan_in*] scan_en scan_mode rst_core_n \
  cfg_sel cfg_write [bus_bits cfg_addr*] [bus_bits cfg_wdata*] \
  [bus_bits cfg_rdata*] cfg_ready cfg_irq \
  [bus_bits trn_tap_cmd*] trn_check [bus_bits trn_pass*] trn_done]

# south, east of the clock: line buffer and stripe output
set east [concat \
  lb_release lb_drop [bus_bits lb_count*] [bus_bits lb_line*] lb_busy lb_run_start lb_lost lb_next_valid lb_next_follows \
  out_valid out_sol out_eol out_sof out_eof [bus_bits out_data*] [bus_bits out_crc*] \
  [bus_bits scan_out*]]

set south_step 0.96
set center [expr { round($die_width / 2 / 0.48) * 0.48 }]
set south_start [expr { $center - $south_step * [llength $west] }]
place_pin_row [concat $west clk_core $east] $south_start $south_step 0 {Metal2 Metal4}

check_all_pins_placed [llength [concat $north $west clk_core $east]]
