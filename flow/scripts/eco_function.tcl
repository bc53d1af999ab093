# Functional ECO on a routed database: the gate-level patch and the spare
# cells go in, only the new cells are placed, and only the touched nets are
# routed again

set input $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
set output $::env(ECO_OUTPUT)
set work [file join $::env(OBJECTS_DIR) eco_function]
set started [clock milliseconds]

foreach file [list $input $patch] {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    exit 1
  }
}
file delete -force $work
file mkdir $work [file dirname $output]
set report [open $::env(ECO_REPORT) w]

source [file join $::env(DESIGN_HOME) scripts eco_common.tcl]

read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
say "Functional ECO of [$block getName] on $input"
remove_fillers

# the base layout, cell by cell
set base [record_cells $block]
set base_count [dict size $base]
if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Patch
# The patch names each edit by cell, pin and net. An edit whose object is
# missing stops the stage, since the base then is not the one the patch was
# derived from.
proc ::find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    say "FAIL the patch names cell $name, which the base does not hold"
    exit 1
  }
  return $inst
}

proc ::find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    say "FAIL the patch names net $name, which the base does not hold"
    exit 1
  }
  return $net
}

proc ::eco_net { name } {
  odb::dbNet_create $::block $name
}

proc ::eco_cell { name master } {
  set cell [$::db findMaster $master]
  if { $cell == "NULL" } {
    say "FAIL the patch names master $master, which the libraries do not hold"
    exit 1
  }
  odb::dbInst_create $::block $cell $name
}

proc ::eco_connect { inst pin net } {
  set iterm [[find_inst $inst] findITerm $pin]
  if { $iterm == "NULL" } {
    say "FAIL cell $inst has no pin $pin"
    exit 1
  }
  $iterm connect [find_net $net]
}

proc ::eco_disconnect { inst pin } {
  [[find_inst $inst] findITerm $pin] disconnect
}

proc ::eco_remove { inst } {
  odb::dbInst_destroy [find_inst $inst]
}

source $patch
set emptied 0
foreach net [$block getNets] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr emptied
  }
}
elapsed "patch applied"

# New cells start at the middle of the cells they connect to, with the cells
# that they drive counted three times, so that a patched cone sits near the
# register that it feeds and the wire from a distant source is driven by the
# cell that drove it before. Cells of the patch that connect mostly to each
# other are moved to the middle of their neighbours a few times over, so that
# a chain of them lies between its ends.
set added {}
set unplaced {}
foreach inst [$block getInsts] {
  if { ![dict exists $base [$inst getName]] } {
    lappend added $inst
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      lappend unplaced $inst
    }
  }
}
set position [dict create]
proc ::middle { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 32 } {
      continue
    }
    set weight [expr { [$iterm isOutputSignal] ? 3 : 1 }]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer == $inst || ($weight == 1 && ![$other isOutputSignal]) } {
        continue
      }
      if { [dict exists $::position $peer] } {
        lassign [dict get $::position $peer] px py
      } elseif { [$peer getPlacementStatus] ni {NONE UNPLACED} } {
        set box [$peer getBBox]
        set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        continue
      }
      incr x [expr { $weight * $px }]
      incr y [expr { $weight * $py }]
      incr count $weight
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}
for { set pass 0 } { $pass < 20 } { incr pass } {
  foreach inst $unplaced {
    set point [middle $inst]
    if { $point != {} } {
      dict set position $inst $point
    }
  }
}
foreach inst $unplaced {
  if { ![dict exists $position $inst] } {
    say "FAIL new cell [$inst getName] connects to no placed cell"
    exit 1
  }
  $inst setLocation {*}[dict get $position $inst]
  $inst setPlacementStatus PLACED
}

# Legalization that moves only the new cells
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $base [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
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
global_connect
elapsed "new cells placed"

# Spare cells
# They go in once the patch is placed, so that they are spread over its
# cells too and legalized around them.
if { [info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) != "" } {
  set ::spare_report [file rootname $::env(ECO_REPORT)].spares.rpt
  source $::env(ECO_SPARES)
  elapsed "spare cells inserted"
}

# Cells of the base left in place, and the nets whose pins changed, which
# lose their wires
set unchanged 0
set moved 0
set resized 0
set removed 0
dict for {name cell} $base {
  lassign $cell master location orient
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    incr removed
    continue
  }
  incr resized [expr { $master != [[$inst getMaster] getName] }]
  incr moved [expr { $location != [$inst getLocation] || $orient != [$inst getOrient] }]
  if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
    incr unchanged
  }
}
set rerouted [llength [unwire_touched $block $base]]
global_route -end_incremental
elapsed "touched nets globally routed"

route_and_fill $work
write_db $output
write_def [file rootname $output].def

# the cells of the base that stay, for the later stages' checks
set kept [open [file rootname $output].base.txt w]
foreach inst [$block getInsts] {
  if { [dict exists $base [$inst getName]] } {
    puts $kept [$inst getName]
  }
}
close $kept
elapsed "routed"

set markers_report [file rootname $output].markers.rpt
set markers [router_markers $block $markers_report]
set antennas [check_antennas]

set spares 0
set added {}
foreach inst [$block getInsts] {
  incr spares [string match spare_* [$inst getName]]
  if { ![dict exists $base [$inst getName]] && ![[$inst getMaster] isFiller] } {
    lappend added $inst
  }
}
say ""
say "cells of the base                 $base_count"
say "cells added                       [llength $added] (of them spare cells: $spares)"
say "cells removed                     $removed"
say "cells resized                     $resized"
say "cells moved                       $moved"
say "base cells unchanged in place     $unchanged of [expr { $base_count }]"
say "nets emptied by the patch         $emptied"
say "nets routed again                 $rerouted"
say "router markers                    $markers ($markers_report)"
say "antenna violations                $antennas"

set failed 0
if { $markers > 0 } {
  say "FAIL the router left $markers markers"
  set failed 1
}
if { $moved > 0 || $resized > 0 } {
  say "FAIL $moved cells of the base moved and $resized were resized"
  set failed 1
}
elapsed [expr { $failed ? "done, failed" : "done" }]
close $report
exit $failed
