# Line-buffer SRAMs
#
# A 2x2 block in the southern half, flush with the side edges of the core. The lower row
# is mirrored so that both rows have their pins on the shared channel, where
# the read and write registers sit. A strip below the block keeps room for
# the output registers at the south pins.

set macro_width 596.48
set macro_height 118.78
set lower_row_y 60.48
set upper_row_y 245.70

set core [[ord::get_db_block] getCoreArea]
set west_x [ord::dbu_to_microns [$core xMin]]
set east_x [expr { [ord::dbu_to_microns [$core xMax]] - $macro_width }]

set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] {
  lappend srams [get_name $cell]
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  error "expected 4 line-buffer SRAMs, found [llength $srams]"
}

set sites [list \
  [list $west_x $lower_row_y MX] \
  [list $east_x $lower_row_y MX] \
  [list $west_x $upper_row_y R0] \
  [list $east_x $upper_row_y R0]]

foreach sram $srams site $sites {
  lassign $site x y orientation
  place_macro -macro_name $sram -location [list $x $y] -orientation $orientation -exact
}

