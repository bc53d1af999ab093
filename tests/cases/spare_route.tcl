# Spare cells on a copy of a routed level, routed and filled as the ECO stage will

set input $::env(SPARE_INPUT)
set output $::env(SPARE_OUTPUT)
set stem [file rootname $output]
set started [clock milliseconds]

if { ![file readable $input] } {
  puts "FAIL missing input $input"
  exit 1
}
file mkdir [file dirname $output]
set log [open $stem.times w]

# the ECO stage's routing, and a timer of this test's own
source [file join $::env(DESIGN_HOME) scripts eco_common.tcl]

proc ::elapsed { step } {
  set line [format "%-36s %7.1f s" $step [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
  puts $line
  puts $::log $line
}

read_db $input
set block [ord::get_db_block]
elapsed "database read"

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::spare_report $stem.rpt
source $::env(SPARE_SCRIPT)
global_route -end_incremental
elapsed "spares placed, globally routed"

set antenna_rounds [route_and_fill [file dirname $output]]
elapsed "routed and filled"

write_db $output
write_def $stem.def
elapsed "filled and written"

# cells that the spares displaced
set moved 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] != $place } {
    incr moved
  }
}
puts $log "cells moved, changed or removed $moved of [dict size $before]"

drt::check_drc -output_file $stem.markers.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas]
puts $log "router markers $markers, antenna violations $antennas, antenna rounds $antenna_rounds"
elapsed "checked"
close $log
puts "Router markers $markers, antenna violations $antennas"
if { $markers > 0 || $antennas > 0 } {
  puts "FAIL the router left $markers markers and $antennas antenna violations"
  exit 1
}
if { $moved > 0 } {
  puts "FAIL $moved cells of the routed layout moved"
  exit 1
}
