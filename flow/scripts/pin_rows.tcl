# Pin rows along an edge, shared by both levels

proc ::bus_bits { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  if { $names == {} } {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# pins from x_start at a fixed step, layers taken in turn
proc ::place_pin_row { names x_start step y layers } {
  set x $x_start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.21 0.7} \
      -force_to_die_boundary
    set x [expr { $x + $step }]
    incr index
  }
}

proc ::check_all_pins_placed { count } {
  set ports [llength [get_ports *]]
  if { $count != $ports } {
    error "pin plan covers $count of $ports ports"
  }
}
