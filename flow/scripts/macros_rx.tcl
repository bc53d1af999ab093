# Pass-map SRAM at the west end of the south band
#
# Under the west end of partition 0, west of its pins, no stripe bus runs, so
# the SRAM is flush with the core's west edge and its top edge against the
# partition. Its pins face the strip along the south edge.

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

set partition [[$block findInst u_stripe0] getBBox]
set x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set y [expr { [ord::dbu_to_microns [$partition yMin]] - [ord::dbu_to_microns [$master getHeight]] }]
place_macro -macro_name $sram -location [list $x $y] -orientation R0 -exact

# Stripe pipeline registers
#
# Left free, the second stage slides along its path towards the ISP
# registers, into the north strip, which only TopMetal1 over the partitions
# reaches, and draws its wires through the strip's few horizontal tracks. A
# region at the base of the center column holds it, clear of the south pins
# and the APB logic in the band below. The first stage stays free, since both
# its ends, the partition's pins and the column's mouth, lie in the band.
# Regions are closed to other cells, so each is kept to its registers' size.
proc ::group_region { name cells box } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %s: %d registers, %.0f um2 in %.1f x %.1f um" $name [llength $cells] [cell_area $cells] \
    [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
}

proc ::cell_area { cells } {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return $area
}

set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set band_top [ord::dbu_to_microns [[[$block findInst u_stripe0] getBBox] yMin]]
set column_west [ord::dbu_to_microns [[[$block findInst u_stripe1] getBBox] xMax]]
set column_east [ord::dbu_to_microns [[[$block findInst u_stripe2] getBBox] xMin]]
set row_height 3.78

set column_stage {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_stripe\[[0-3]\]\.u_pipe\.column_} $name] && [$inst findITerm CLK] != "NULL" } {
    lappend column_stage $inst
  }
}
# second stage at a third of the density, which leaves Metal2 in the column
# to the stripe wires
set depth [expr { [cell_area $column_stage] / 0.3 / ($column_east - $column_west) }]
set column_stage_top [expr { $band_top + ceil($depth / $row_height) * $row_height }]
group_region column_stage $column_stage [list $column_west $band_top $column_east $column_stage_top]

# ISP output registers at the north end of the column
#
# Each drives its port with 3.3 ns of the period spent outside. The region
# spans the column's width under the pin row and is as deep as the registers
# need at half density. At any depth inside it each register adds one
# vertical wire, either its input from below or its output to the pin above.
set isp {}
foreach bterm [$block getBTerms] {
  if { ![string match "isp*" [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [$inst findITerm CLK] != "NULL" } {
      lappend isp $inst
    }
  }
}
set depth [expr { [cell_area $isp] / 0.5 / ($column_east - $column_west) }]

# All 212 wires land on pins 0.48 um apart in the top rows, and cells there
# took the tracks that the landing needs (router shorts at the column's north
# end). Four rows under the pin row stay empty, and the region sits below them.
set landing [expr { 4 * $row_height }]
set isp_top [expr { $core_top - $landing }]
set isp_bottom [expr { $isp_top - ceil($depth / $row_height) * $row_height }]
group_region isp_output $isp [list $column_west $isp_bottom $column_east $isp_top]
odb::dbBlockage_create $block [ord::microns_to_dbu $column_west] [ord::microns_to_dbu $isp_top] \
  [ord::microns_to_dbu $column_east] [ord::microns_to_dbu $core_top]

# The column between the two regions carries the 212 stripe wires and
# nothing else. Logic placed there would bring its own wires in through the
# column's mouth, so a soft blockage keeps the placer out and leaves room for
# repair buffers only.
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $column_west] [ord::microns_to_dbu $column_stage_top] \
  [ord::microns_to_dbu $column_east] [ord::microns_to_dbu $isp_bottom]]
$blockage setSoft
