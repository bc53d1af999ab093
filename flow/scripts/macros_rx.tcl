# Pass-map SRAM in the south band
#
# It sits under partition 1, clear of the south pins at the center, with its
# top edge against the partition and its pins facing the south edge.

set clearance 60.0

set block [ord::get_db_block]
set srams {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] {
  lappend srams [get_name $cell]
}
if { [llength $srams] != 1 } {
  error "expected one pass-map SRAM, found [llength $srams]"
}
set sram [lindex $srams 0]
set master [[$block findInst $sram] getMaster]

set partition [[$block findInst u_stripe1] getBBox]
set x [expr { [ord::dbu_to_microns [$partition xMax]] - $clearance \
  - [ord::dbu_to_microns [$master getWidth]] }]
set y [expr { [ord::dbu_to_microns [$partition yMin]] - [ord::dbu_to_microns [$master getHeight]] }]
set x [expr { round($x / 0.48) * 0.48 }]
place_macro -macro_name $sram -location [list $x $y] -orientation R0 -exact

# ISP output registers at the north end of the center column
#
# Each drives its port with 3.3 ns of the period spent outside, so a region
# holds them close to the pins instead of letting the pipeline pull them into
# the south band.
set depth 300.0

set west [[[$block findInst u_stripe1] getBBox] xMax]
set east [[[$block findInst u_stripe2] getBBox] xMin]
set top [[$block getCoreArea] yMax]
set bottom [expr { $top - [ord::microns_to_dbu $depth] }]
set region [odb::dbRegion_create $block isp_output]
odb::dbBox_create $region $west $bottom $east $top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region isp_output]

set registers 0
foreach bterm [$block getBTerms] {
  if { ![string match "isp*" [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] != "NULL" } {
      $group addInst [$iterm getInst]
      incr registers
    }
  }
}
puts "ISP output registers in the center column: $registers"
