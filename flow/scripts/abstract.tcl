# Partition views: the LEF and one corner's timing model
#
# Run once a corner, each in a session of its own: with several corners
# loaded the fast view gets the slow clock-to-output and hides hold misses
# at the top. The views are written without the port drivers of the SDC,
# which would otherwise count into every arc, and without its derates, which
# the top applies to the views' arcs itself.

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

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# stage 4 on has a clock tree
if { [string index $::env(ABSTRACT_SOURCE) 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
