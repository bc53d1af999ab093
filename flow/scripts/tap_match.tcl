# Tap delay matched to the partitions' insertion
#
# The partitions' registers see the trunk up to their clock pins and then
# the tree inside, which their slow timing view gives as the clock tree path
# of clk_core. The top's own registers hang on taps behind the tree builder's
# trees. Buffers go in front of each tree, one at a time, until the mean
# arrival at its registers meets the target at the slow corner. The fast
# corner follows, since both sides are mostly buffers.

source [file join $::env(DESIGN_HOME) scripts stage_report.tcl]

set ::stage_cell sg13g2_buf_2
set partition_view [lsearch -inline $::env(SLOW_LIB_FILES) */d2d_stripe_slow.lib]
set inner [view_insertion $partition_view clk_core [get_property [lindex [get_pins u_stripe*/clk_core] 0] slew_max_rise]]

proc ::mean_arrival { pins { scene slow } } {
  set times {}
  foreach pin $pins {
    lappend times [pin_arrival $pin $scene]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# The top's registers run this far ahead of the partitions' latest
# registers at the slow corner. The advance gives hold margin to the paths
# from the partitions into the top (out_*, trn_pass, lb_*, cfg_rdata) and
# takes it from the paths out of the top, which flat timing counts from the
# mean over all registers, the partitions' four fifths included (ISP
# outputs, partition inputs). At 0.3 ns those missed hold by up to 0.047 ns
# at the fast corner while the paths into the top kept 0.3 ns or more.
set advance 0.1

# The first stripe stage has its own small tree below each partition. Its
# registers take only the partition's out_* and drive the second stage in
# the center column, so an advance of their own costs no path out of the
# top. At the top's 0.1 ns their inputs took about 300 hold cells, with
# almost 5 ns of setup to spare.
set side_advance 0.3

set top_registers {}
set side_registers [dict create]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] == "d2d_stripe" } {
    continue
  }
  if { [regexp {^g_stripe\\?\[([0-9])\\?\]\.u_(pipe\.side_|crc\.expected)} [get_full_name $cell] -> index] } {
    dict lappend side_registers $index $pin
  } else {
    lappend top_registers $pin
  }
}
set partition_pins [get_pins u_stripe*/clk_core]

# Buffers go in front of a tap's tree, one at a time, until its registers'
# mean arrival comes within half a stage of the target.
proc ::match_tap { tap registers target } {
  set block [ord::get_db_block]
  lassign [[$block findInst ${tap}_buffer] getLocation] tap_x tap_y
  set stages 0
  set buffers {}
  set start [mean_arrival $registers]
  while { 1 } {
    set mean [mean_arrival $registers]
    set step [expr { $stages > 0 ? ($mean - $start) / $stages : 0.1 }]
    if { $target - $mean < $step / 2 || $stages >= 40 } {
      break
    }
    lappend buffers [insert_buffer -buffer_cell $::stage_cell -net $tap \
      -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns [expr { $tap_y + ($stages + 1) * 3780 }]]] \
      -buffer_name ${tap}_delay_buffer -net_name ${tap}_delay]
    incr stages
    estimate_parasitics -placement
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  return [list $stages $mean]
}

# The tree builder hangs every cluster of a small tree on its root, 11 for a
# side tap, over the kit's fanout limit of 8. Such a root gets one level of
# buffers, each driving at most 8 of the clusters.
proc ::split_root { tap } {
  set loads [get_pins -of_objects [get_nets $tap] -filter "direction == input"]
  set count [llength $loads]
  if { $count <= 8 } {
    return
  }
  set groups [expr { ($count + 7) / 8 }]
  set size [expr { ($count + $groups - 1) / $groups }]
  lassign [[[ord::get_db_block] findInst ${tap}_buffer] getLocation] x y
  for { set first 0 } { $first < $count } { incr first $size } {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $tap -load_pins [lrange $loads $first [expr { $first + $size - 1 }]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${tap}_split_buffer -net_name ${tap}_split]
    set_dont_touch $buffer
  }
  puts "Tap $tap: $count clusters split over $groups buffers"
}
split_root clk_core_tap
foreach index [lsort [dict keys $side_registers]] {
  split_root clk_core_side$index
}

estimate_parasitics -placement
set latest [expr { [mean_arrival $partition_pins] + $inner }]
set target [expr { $latest - $advance }]
lassign [match_tap clk_core_tap $top_registers $target] stages mean
puts [format "Tap delay: %d stages, top registers at %.3f ns, %.3f ahead of the partitions' latest registers at %.3f ns (%.3f to the pin, %.3f inside), slow corner" \
  $stages $mean [expr { $latest - $mean }] $latest [expr { $latest - $inner }] $inner]
foreach index [lsort [dict keys $side_registers]] {
  set registers [dict get $side_registers $index]
  lassign [match_tap clk_core_side$index $registers [expr { $latest - $side_advance }]] stages mean
  puts [format "Side tap %d delay: %d stages, %d first-stage registers at %.3f ns, %.3f ahead of the partitions' latest registers" \
    $index $stages [llength $registers] $mean [expr { $latest - $mean }]]
}

# ISP output registers behind the partitions' latest registers
# The ISP outputs' hold counts from the register nearest the mean arrival
# over all registers, which the partitions' registers dominate, while the
# top's registers run ahead of them. An ISP register on the top's tap then
# needs hold cells between its pin and the port, in the north strip where
# the ISP wires already fill the pin row: 354 outputs 0.13 ns short there
# overflowed global routing. So each leaf net's ISP clock pins get buffers
# of their own, one at a time, until their mean arrival lies 0.08 ns past
# the partitions' latest registers at the slow corner. More does not fit:
# the buffers' delay grows more from the fast corner to the slow one than
# the tree's wires, so matching the fast corner too put these registers
# 0.885 ns from the earliest SRAM clock at the slow corner, over the 0.7 ns
# of core skew. At 0.15 ns the ISP outputs took no hold cell, but with a
# partition whose tree ran 0.17 ns deeper the routed ISP registers came
# 0.23 ns past the partitions' latest and 0.72 ns from the earliest SRAM
# clock. The ports keep about 3 ns of setup, and the paths into these
# registers climb the center column and keep over 2 ns.
set isp_margin 0.08
set isp_leaves [dict create]
set isp_spots [dict create]
foreach inst [[[ord::get_db_block] findGroup isp_output] getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" } {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set leaf [get_full_name [get_nets -of_objects $pin]]
  dict lappend isp_leaves $leaf $pin
  dict set isp_spots $leaf [$inst getLocation]
}
set isp_buffers 0
set isp_early 0
dict for {leaf pins} $isp_leaves {
  set stages 0
  while { [mean_arrival $pins] < $latest + $isp_margin && $stages < 8 } {
    if { $stages == 0 } {
      incr isp_early
    }
    lassign [dict get $isp_spots $leaf] x y
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    set buffer [insert_buffer -buffer_cell $::stage_cell -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name isp_clock_delay -net_name isp_clock_delay]
    set_dont_touch $buffer
    incr stages
    incr isp_buffers
    estimate_parasitics -placement
  }
}
set isp_pins [concat {*}[dict values $isp_leaves]]
puts [format "ISP registers: %d on %d leaf nets, %d nets early, %d delay buffers, registers at %.3f ns against the partitions' latest at %.3f ns, slow corner (fast %.3f)" \
  [llength $isp_pins] [dict size $isp_leaves] $isp_early $isp_buffers [mean_arrival $isp_pins] $latest [mean_arrival $isp_pins fast]]
detailed_placement

source [file join $::env(DESIGN_HOME) scripts cts_repair.tcl]
