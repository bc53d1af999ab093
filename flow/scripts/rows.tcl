# Rows cut around the macros, and dropped under the hard keep-outs

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set keep_out [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$keep_out xMin] && [$box xMax] <= [$keep_out xMax]
         && [$box yMin] >= [$keep_out yMin] && [$box yMax] <= [$keep_out yMax] } {
      odb::dbRow_destroy $row
    }
  }
}

# Row keep-out around the SRAMs
# The SRAM's n-well lies close to its edge, and so does a cell row's. At the top's common halo of 1 um the row
# under the pass-map SRAM ended 2.18 um below it, and its n-well came within 1.66 um of the SRAM's (rule NW.b1
# asks for 1.8 um of p-well between n-wells of different nets). Rows keep 4 um from every SRAM, the
# partition's halo, and a row that reaches into that margin is cut back to whole sites.
set keep_out [ord::microns_to_dbu 4.0]
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_1P_*" [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $keep_out }]
  set y1 [expr { [$box yMin] - $keep_out }]
  set x2 [expr { [$box xMax] + $keep_out }]
  set y2 [expr { [$box yMax] + $keep_out }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2 || [$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$row_box xMin]
    set row_y [$row_box yMin]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x1 - $row_x) / $site_width }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr { $row_x + (($x2 - $row_x + $site_width - 1) / $site_width) * $site_width }]
    set east_sites [expr { ($row_end - $east_x) / $site_width }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
    puts [format "Row %s cut back from %s by the SRAM keep-out" $name [$inst getName]]
  }
}
