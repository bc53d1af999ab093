# Global routing capacity at the top, with more Metal2 in the center column
#
# The column carries the 212 stripe wires north and holds the second stage
# and the ISP output registers, so there the router gets more of Metal2 than
# elsewhere. A region can only take capacity away, and its adjustment applies
# to what the layer's adjustment leaves, so Metal2 starts with the column's
# reserve and the regions on both sides cut it back to the usual one.

source [file join $::env(DESIGN_HOME) scripts fastroute_rx.tcl]

set column_reserve 0.4
set reserve 0.65
set_global_routing_layer_adjustment Metal2 $column_reserve
set cut [expr { 1.0 - (1.0 - $reserve) / (1.0 - $column_reserve) }]

set block [ord::get_db_block]
set die [$block getDieArea]
set west [ord::dbu_to_microns [[[$block findInst u_stripe1] getBBox] xMax]]
set east [ord::dbu_to_microns [[[$block findInst u_stripe2] getBBox] xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set top [ord::dbu_to_microns [$die yMax]]
set_global_routing_region_adjustment [list [ord::dbu_to_microns [$die xMin]] $bottom $west $top] \
  -layer Metal2 -adjustment $cut
set_global_routing_region_adjustment [list $east $bottom [ord::dbu_to_microns [$die xMax]] $top] \
  -layer Metal2 -adjustment $cut

source [file join $::env(DESIGN_HOME) scripts modes.tcl]
