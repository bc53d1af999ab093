# Partition views: the LEF and one corner's timing model
#
# Run once a corner, each in a session of its own: with several corners
# loaded the fast view gets the slow clock-to-output and hides hold misses
# at the top. The views are written without the port drivers of the SDC,
# which would otherwise count into every arc, and without its derates, which
# the top applies to the views' arcs itself.

source [file join $::env(DESIGN_HOME) scripts lef_obstruction.tcl]

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set sdc [file join $::env(OBJECTS_DIR) abstract_$corner.sdc]
set source [open $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).sdc]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*" $line] && ![string match "set_timing_derate*" $line] } {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc

# stage 4 on has a clock tree, stage 5 on has wires
set stage [string index $::env(ABSTRACT_SOURCE) 0]
if { $stage >= 5 } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef

  # Signals stay on Metal1 to Metal5 inside, so TopMetal1 holds only the
  # supply pins. Its blockage over the whole block goes, which leaves the top
  # its TopMetal1 tracks between these pins to cross the block north to south.
  drop_obstruction $views/$name.lef TopMetal1
}
