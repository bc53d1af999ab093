# Top pins
#
# The PHY pins of group G stand right above the matching pins of partition G,
# so they keep the bump order. The ISP outputs fill the north end of the
# center column in channel order, and clock, reset, APB and scan pins sit at
# the center of the south edge.

source [file join $::env(DESIGN_HOME) scripts pin_rows.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# PHY pins above each partition
set partitions {}
foreach cell [get_cells -filter "ref_name == d2d_stripe"] {
  lappend partitions [get_name $cell]
}
set placed 0
foreach partition [lsort -dictionary $partitions] {
  regexp {([0-9]+)$} $partition -> group
  set inst [$block findInst $partition]
  lassign [$inst getLocation] inst_x inst_y
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if { ![string match "phy_*" $name] } {
      continue
    }
    set box [$mterm getBBox]
    if { [$box yMax] != [$master getHeight] } {
      error "partition pin $name is not on the north edge"
    }
    set x [ord::dbu_to_microns [expr { $inst_x + ([$box xMin] + [$box xMax]) / 2 }]]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name [regsub {^phy_} $name "phy${group}_"] -layer [$layer getName] \
      -location [list $x $die_height] -pin_size {0.21 0.7} -force_to_die_boundary
    incr placed
  }
}

# ISP channels 0 to 3 at the north end of the center column
set isp {}
for { set stripe 0 } { $stripe < 4 } { incr stripe } {
  lappend isp isp${stripe}_valid isp${stripe}_sol isp${stripe}_eol isp${stripe}_sof isp${stripe}_eof
  lappend isp {*}[bus_bits isp${stripe}_data*]
}
set west_edge [[[$block findInst u_stripe1] getBBox] xMax]
set east_edge [[[$block findInst u_stripe2] getBBox] xMin]
set column_center [ord::dbu_to_microns [expr { ($west_edge + $east_edge) / 2 }]]
set step 0.48
set start [expr { round(($column_center - $step * ([llength $isp] - 1) / 2) / 0.48) * 0.48 }]
place_pin_row $isp $start $step $die_height {Metal2 Metal4}

# south center, clk_core in the middle
set west [concat [bus_bits scan_in*] scan_en scan_mode \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr*] [bus_bits apb_pwdata*] \
  rst_core_n]
set east [concat [bus_bits apb_prdata*] apb_pready apb_pslverr irq [bus_bits scan_out*]]
set step 0.96
set center [expr { round($column_center / 0.48) * 0.48 }]
place_pin_row [concat $west clk_core $east] [expr { $center - $step * [llength $west] }] $step 0 \
  {Metal2 Metal4}

check_all_pins_placed [expr { $placed + [llength [concat $isp $west clk_core $east]] }]
