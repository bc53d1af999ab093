# Global routing capacity around the partition's macros
#
# The gaps between the macros of a row carry every wire between the logic
# north of the macro block and the channel and pins south of it, since the
# macros fill the rest of the width and block Metal2 and Metal3. There the
# router gets every track of Metal2 and Metal4, and elsewhere the reserves of
# the floorplan. A region can only take capacity away, so the layers start
# without a reserve and regions on both sides of the gaps cut them back.
# Some overflow stays over the macros near the gaps, which the detailed
# router clears.

set reserves {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 [dict get $reserves Metal3]
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 [dict get $reserves Metal5]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# gaps between the macros of each row, as spans of x
set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
dict for {bottom macros} $rows {
  set macros [lsort -integer -index 0 $macros]
  foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    lappend gaps [list [lindex $west 1] [lindex $east 0]]
  }
}
set gaps [lsort -integer -index 0 $gaps]

# cut back everything beside the gaps
set die [$block getDieArea]
set x [$die xMin]
set spans {}
foreach gap $gaps {
  lassign $gap left right
  if { $left > $x } {
    lappend spans [list $x $left]
  }
  set x [expr { max($x, $right) }]
}
lappend spans [list $x [$die xMax]]
foreach span $spans {
  lassign $span left right
  set box [list [ord::dbu_to_microns $left] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns $right] [ord::dbu_to_microns [$die yMax]]]
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment [dict get $reserves $layer]
  }
}
puts "Routing capacity: full Metal2 and Metal4 in [llength $gaps] macro gaps"

source [file join $::env(DESIGN_HOME) scripts modes.tcl]
