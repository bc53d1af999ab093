# Core clock trunk of the top, built ahead of the tree builder
#
# An H-tree runs in the south band from the clk_core pin at the south center
# to the clk_core pins of the four partitions, with equal wire on every
# branch. The root also feeds a tap net for the top's own registers, the
# pass-map SRAM and the test input of the APB clock mux, which the tree
# builder buffers on its own. Its delay is matched to the partitions' after
# the tree is built. Each forwarded clock gets one buffer in the north strip.

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell [$db findMaster sg13g2_buf_16]
set leaf_cell [$db findMaster sg13g2_buf_8]

proc ::um_point { iterm } {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# one trunk buffer at a place, driven from a net, driving a new net of the given name
# The buffer takes the net's name with a suffix, since a netlist cannot give a cell
# and a net one name.
proc ::trunk_buffer { master name x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# sinks of the core clock
set port [$block findBTerm clk_core]
set source [$port getNet]
set partitions {}
set taps {}
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] == "d2d_stripe" } {
    lappend partitions [list [$inst getName] $iterm]
  } else {
    lappend taps $iterm
  }
}
set partitions [lsort -index 0 $partitions]
if { [llength $partitions] != 4 } {
  error "trunk: expected 4 partition clock pins, found [llength $partitions]"
}
foreach iterm $taps {
  $iterm disconnect
}
foreach entry $partitions {
  [lindex $entry 1] disconnect
}

# Levels of the H-tree: the root above the pin, the trunk halfway up the band
# with a repeater on each arm, a branch buffer between each pair of
# partitions, and a leaf buffer below each partition pin.
lassign [um_point [lindex [lindex $partitions 0] 1]] x0 partition_y
set points {}
set leaves [dict create]
foreach entry $partitions {
  lappend points [lindex [um_point [lindex $entry 1]] 0]
}
lassign $points x0 x1 x2 x3
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
set root_y 10.0
set trunk_y [expr { $partition_y / 2 }]
set leaf_y [expr { $partition_y - 20.0 }]
set west_x [expr { ($x0 + $x1) / 2 }]
set east_x [expr { ($x2 + $x3) / 2 }]

set root [trunk_buffer $trunk_cell clk_core_root $root_x $root_y $source]
set arm [trunk_buffer $trunk_cell clk_core_trunk_west [expr { ($root_x + $west_x) / 2 }] $trunk_y $root]
set west [trunk_buffer $trunk_cell clk_core_branch_west $west_x $trunk_y $arm]
set arm [trunk_buffer $trunk_cell clk_core_trunk_east [expr { ($root_x + $east_x) / 2 }] $trunk_y $root]
set east [trunk_buffer $trunk_cell clk_core_branch_east $east_x $trunk_y $arm]
foreach entry $partitions x [list $x0 $x1 $x2 $x3] branch [list $west $west $east $east] {
  regexp {([0-9]+)$} [lindex $entry 0] -> index
  set leaf [trunk_buffer $leaf_cell clk_core_leaf$index $x $leaf_y $branch]
  [lindex $entry 1] connect $leaf
  dict set leaves $index [list $branch $x]
}

# Taps for the top's own sinks. The main tap sits beside the root. The first
# stripe stage and the CRC register that takes its received CRC hang on a tap
# of their own below each partition, so that they can be clocked ahead of the
# other registers with a short local tree. The side tap is fed from the
# branch ahead of the partition's leaf buffer. The leaf's delay depends on the
# load inside the partition's clock pin, which the partition's view and the
# flat netlist give differently, and a tap behind it would move with it.
set tap [trunk_buffer $leaf_cell clk_core_tap [expr { $root_x + 20.0 }] $root_y $root]
set side_sinks 0
foreach iterm $taps {
  set name [[$iterm getInst] getName]
  if { [regexp {^g_stripe\\?\[([0-9])\\?\]\.u_(pipe\.side_|crc\.expected)} $name -> index] } {
    lassign [dict get $leaves $index] branch x
    set side_tap clk_core_side$index
    if { [$block findNet $side_tap] == "NULL" } {
      trunk_buffer $leaf_cell $side_tap [expr { $x + 30.0 }] [expr { $leaf_y - 20.0 }] $branch
    }
    $iterm connect [$block findNet $side_tap]
    incr side_sinks
  } else {
    $iterm connect $tap
  }
}
foreach index {0 1 2 3} {
  if { [$block findNet clk_core_side$index] == "NULL" } {
    error "trunk: no first-stage registers of stripe $index for its side tap"
  }
}

foreach name {clk_core_root clk_core_trunk_west clk_core_branch_west clk_core_trunk_east clk_core_branch_east
              clk_core_leaf0 clk_core_leaf1 clk_core_leaf2 clk_core_leaf3} {
  set_dont_touch [get_cells ${name}_buffer]
  set_dont_touch [get_nets $name]
}
puts [format "Core clock trunk: root at %.1f, branches at %.1f and %.1f, leaves at %.1f %.1f %.1f %.1f, %d top sinks on the taps, %d of them on the side taps" \
  $root_x $west_x $east_x $x0 $x1 $x2 $x3 [llength $taps] $side_sinks]

# One buffer for each forwarded clock, below its pin in the north strip.
set top_y [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach bterm [$block getBTerms] {
  if { ![regexp {^phy([0-9])_rx_clk$} [$bterm getName] -> group] } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$bterm getName] -location [list $x [expr { $top_y - 10.0 }]] \
    -buffer_name phy${group}_rx_clk_buffer -net_name phy${group}_rx_clk_strip]
  set_dont_touch $buffer
}

# The tree builder buffers the tap and the APB domain behind its mux, and
# leaves the trunk as it stands.
set apb_mux [$block findInst u_apb_clock_mux.u_mux]
set apb_net [[$apb_mux findITerm X] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {clk_core_tap clk_core_side0 clk_core_side1 clk_core_side2 clk_core_side3 [$apb_net getName]}"
