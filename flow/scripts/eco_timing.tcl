# Timing of the ECO in both modes at both corners, on the sign-off command's
# parasitics, with setup, hold, slew and load repaired where the sign-off
# command's own timing of the same layout finds a miss

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set spef_slow $::env(ECO_SPEF_SLOW)
set spef_fast $::env(ECO_SPEF_FAST)
set repairs $::env(ECO_REPAIR)
set base_cells $::env(ECO_BASE_CELLS)
set work [file join $::env(OBJECTS_DIR) eco_timing]
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05 }]
set hold_margin 0.03
set started [clock milliseconds]

foreach file [concat $input $base_cells $spef_slow $spef_fast $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) \
                $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    exit 1
  }
}
file delete -force $work
file mkdir $work [file dirname $output]
set report [open $::env(ECO_REPORT) w]

source [file join $::env(DESIGN_HOME) scripts eco_common.tcl]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $input
set block [ord::get_db_block]
say "ECO timing of [$block getName] on $input"

# Both modes, then the sign-off command's parasitics, read after the
# constraints so that their mean-arrival queries see the final wires
proc ::read_parasitics { } {
  read_spef -corner slow $::spef_slow
  read_spef -corner fast $::spef_fast
}
read_parasitics
source [file join $::env(DESIGN_HOME) scripts modes.tcl]
read_parasitics

proc ::count_violations { check } {
  with_output_to_variable text {
    report_check_types -$check -violators -no_line_splits
  }
  return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}

proc ::measure { } {
  set figures [dict create]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set figures slack [$scene name] $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  dict set figures slew [count_violations max_slew]
  dict set figures capacitance [count_violations max_capacitance]
  return $figures
}

proc ::misses { figures } {
  set count [expr { [dict get $figures slew] + [dict get $figures capacitance] }]
  dict for {scene sides} [dict get $figures slack] {
    dict for {side slack} $sides {
      incr count [expr { $slack < 0 }]
    }
  }
  return $count
}

proc ::show { title figures } {
  say $title
  dict for {scene sides} [dict get $figures slack] {
    say [format "  %-12s setup %8.3f ns   hold %8.3f ns" $scene [dict get $sides max] [dict get $sides min]]
  }
  say "  pins over their slew limit [dict get $figures slew], over their capacitance limit\
    [dict get $figures capacitance]"
}

set before [measure]
show "On the sign-off command's parasitics:" $before
elapsed "timed"

# This session times both modes and corners at once, and its hold at the
# slow corner in the shift mode reads SRAM data pins up to 0.35 ns short on
# the release 1.0 layout too, which the sign-off command, one mode and corner
# a session, does not. So the sign-off command's verdicts choose the repairs.
say "Misses in this session: [misses $before]; repairs that the sign-off command's timing asks for: [expr {\
  $repairs == {} ? {none} : $repairs}]"
if { $repairs == {} } {
  file copy -force $input $output
  write_def [file rootname $output].def
  say "The sign-off command finds no miss, so the database is written unchanged."
  elapsed "done"
  close $report
  exit 0
}

# Repair
# Every cell of the layout before this stage is held, and so is every net
# that reaches no cell of the patch, so that the repair sizes and buffers only
# around the patch. A first try let it buffer the reset tree too, which took
# 0.5 ns from the top's recovery slack.
if { [info exists ::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set base [dict create]
set names [open $base_cells]
foreach name [split [string trim [read $names]] "\n"] {
  dict set base $name 1
}
close $names
remove_fillers
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
set cells [record_cells $block]
set held {}
foreach inst [$block getInsts] {
  if { ![string match eco_* [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# The cells of the base are locked from here on, so that neither the repair
# nor the legalization moves one.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $base [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set patched 0
  foreach iterm [$net getITerms] {
    if { [string match eco_* [[$iterm getInst] getName]] } {
      set patched 1
      break
    }
  }
  if { !$patched } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
if { "design" in $repairs } {
  repair_design
}
if { "setup" in $repairs } {
  repair_timing -setup -setup_margin $setup_margin
}
if { "hold" in $repairs } {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
       && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    incr added
  } elseif { [dict exists $base $name] } {
    lassign [dict get $cells $name] master location
    incr resized [expr { $master != [[$inst getMaster] getName] }]
    if { $location != [$inst getLocation] } {
      lappend moved $name
    }
  }
}
set removed 0
dict for {name cell} $cells {
  incr removed [expr { [$block findInst $name] == "NULL" }]
}
set rerouted [llength [unwire_touched $block $cells]]
say "Repair: $added cells added, $removed removed, $resized cells of the base resized and\
  [llength $moved] moved; $rerouted nets routed again"
global_route -end_incremental
elapsed "repaired and globally routed"

route_and_fill $work
write_db $output
write_def [file rootname $output].def
elapsed "routed"

set markers_report [file rootname $output].markers.rpt
set markers [router_markers $block $markers_report]
say "router markers $markers ($markers_report), antenna violations [check_antennas]"
set failed 0
if { $markers > 0 } {
  say "FAIL the router left $markers markers"
  set failed 1
}
if { [llength $moved] > 0 } {
  say "FAIL the repair moved [llength $moved] cells of the base: [lrange $moved 0 9]"
  set failed 1
}
if { $resized > 0 } {
  say "FAIL the repair resized $resized cells of the base"
  set failed 1
}
elapsed [expr { $failed ? "done, failed" : "done" }]
close $report
exit $failed
