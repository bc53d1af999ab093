# Tap delay matched to the partitions' insertion
#
# The partitions' registers see the trunk up to their clock pins and then
# the tree inside, which their slow timing view gives as the clock tree path
# of clk_core. The top's own registers hang on the tap behind the tree
# builder's tree. Buffers go in front of that tree, one at a time, until the
# mean arrival at the top's registers meets the partitions' at the slow
# corner. The fast corner follows, since both sides are mostly buffers.

source [file join $::env(DESIGN_HOME) scripts stage_report.tcl]

set stage_cell sg13g2_buf_2
set partition_view [lsearch -inline $::env(SLOW_LIB_FILES) */d2d_stripe_slow.lib]
set inner [view_insertion $partition_view clk_core [get_property [lindex [get_pins u_stripe*/clk_core] 0] slew_max_rise]]

proc ::mean_arrival { pins } {
  set times {}
  foreach pin $pins {
    lappend times [pin_arrival $pin slow]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

set top_registers {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] != "d2d_stripe" } {
    lappend top_registers $pin
  }
}
set partition_pins [get_pins u_stripe*/clk_core]

estimate_parasitics -placement
set target [expr { [mean_arrival $partition_pins] + $inner }]
set block [ord::get_db_block]
set tap [$block findInst clk_core_tap_buffer]
lassign [$tap getLocation] tap_x tap_y
set stages 0
set buffers {}
while { 1 } {
  set mean [mean_arrival $top_registers]
  set step [expr { $stages > 0 ? ($mean - $start) / $stages : 0.1 }]
  if { $stages == 0 } {
    set start $mean
  }
  if { $target - $mean < $step / 2 || $stages >= 40 } {
    break
  }
  set buffer [insert_buffer -buffer_cell $stage_cell -net clk_core_tap \
    -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr { $tap_y + ($stages + 1) * 3780 }]]] \
    -buffer_name clk_core_delay_buffer -net_name clk_core_delay]
  lappend buffers $buffer
  incr stages
  estimate_parasitics -placement
}
puts [format "Tap delay: %d stages, top registers at %.3f ns, partitions' registers at %.3f ns (%.3f to the pin, %.3f inside), slow corner" \
  $stages $mean $target [expr { $target - $inner }] $inner]
foreach buffer $buffers {
  set_dont_touch $buffer
}
detailed_placement

source [file join $::env(DESIGN_HOME) scripts cts_repair.tcl]
