# Top floorplan: the four partitions in a row under their PHY groups
#
# West to east: margin, partition 0, channel, partition 1, center column,
# partition 2, channel, partition 3, margin. The south band below holds the
# top logic and the north strip above holds the PHY port buffers. Channels
# and margins carry supply straps only, so they are kept free of cells.
#
# The band is the top's only way east and west. At 143.64 um (38 rows) it
# gives each horizontal layer about 340 tracks, which the buses of the outer
# partitions, the configuration, training and scan wires of all four and the
# band's own logic fill near the center column. The die stays under 7.0 mm2
# at this height.

set margin 9.60
set channel 20.16
set center_column 100.32
set partition_y 143.64

set block [ord::get_db_block]
set die [$block getDieArea]

set partitions {}
foreach cell [get_cells -filter "ref_name == d2d_stripe"] {
  lappend partitions [get_name $cell]
}
set partitions [lsort -dictionary $partitions]
if { $partitions != {u_stripe0 u_stripe1 u_stripe2 u_stripe3} } {
  error "expected partitions u_stripe0 to u_stripe3, found $partitions"
}

set master [[$block findInst u_stripe0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gaps [list $channel $center_column $channel]

set x $margin
foreach partition $partitions gap $gaps {
  place_macro -macro_name $partition -location [list $x $partition_y] -orientation R0 -exact
  if { $gap != "" } {
    set x [expr { $x + $width + $gap }]
  }
}

# keep-outs over the channels and the side margins
proc ::keep_out { block x1 y1 x2 y2 } {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

set top [expr { $partition_y + $height }]
set die_width [ord::dbu_to_microns [$die xMax]]
keep_out $block 0 $partition_y $margin $top
keep_out $block [expr { $die_width - $margin }] $partition_y $die_width $top
set x [expr { $margin + $width }]
keep_out $block $x $partition_y [expr { $x + $channel }] $top
set x [expr { $margin + 3 * $width + $channel + $center_column }]
keep_out $block $x $partition_y [expr { $x + $channel }] $top

source [file join $::env(DESIGN_HOME) scripts pins_rx.tcl]
