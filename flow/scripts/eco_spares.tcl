# Spare-cell clusters on the routed level, their tie nets routed and the level filled again

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work [file join $::env(OBJECTS_DIR) eco [file rootname [file tail $output]]]
set started [clock milliseconds]

if { ![file readable $input] } {
  puts "FAIL missing input $input"
  exit 1
}
file delete -force $work
file mkdir $work [file dirname $output]

source [file join $::env(DESIGN_HOME) scripts eco_common.tcl]

read_db $input
set block [ord::get_db_block]

# Placement and global routes of the spares
# The spare script writes the head of the stage's report, and the lines
# below are appended to it.
remove_fillers
set before [record_cells $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::spare_report $::env(ECO_REPORT)
if { [info exists ::env(SPARE_SPREAD)] } {
  set ::spare_spread $::env(SPARE_SPREAD)
}
source [file join $::env(DESIGN_HOME) scripts spare_cells.tcl]
global_route -end_incremental
set report [open $::env(ECO_REPORT) a]
say ""
say "Spare cells of [$block getName] on $input"
elapsed "spares placed, globally routed"

set antenna_rounds [route_and_fill $work]
elapsed "routed and filled"
write_db $output

# Cells of the routed level that the spares moved, resized or reconnected
# Supply pins do not count. The global_connect of the spare script joins
# those that the routed level still leaves open (the scan port buffers'),
# as the final stage does too.
proc ::signal_view { block cell } {
  lassign $cell master location orient pins
  set signals {}
  foreach {pin net} $pins {
    if { [[$block findNet $net] getSigType] ni {POWER GROUND} } {
      lappend signals $pin $net
    }
  }
  return [list $master $location $orient $signals]
}

set after [record_cells $block]
set changed 0
dict for {name cell} $before {
  if { ![dict exists $after $name]
       || [signal_view $block [dict get $after $name]] != [signal_view $block $cell] } {
    if { [incr changed] <= 10 } {
      puts "changed $name"
    }
  }
}

set markers_report [file rootname $output].markers.rpt
set markers [router_markers $block $markers_report]
set antennas [check_antennas]
say "cells of the routed level changed $changed of [dict size $before]"
say "antenna rounds $antenna_rounds, router markers $markers ($markers_report), antenna violations $antennas"

set failed 0
if { $markers > 0 || $antennas > 0 } {
  say "FAIL the router left $markers markers and $antennas antenna violations"
  set failed 1
}
if { $changed > 0 } {
  say "FAIL $changed cells of the routed level changed"
  set failed 1
}
elapsed [expr { $failed ? "done, failed" : "done" }]
close $report
exit $failed
