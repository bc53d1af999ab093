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
