# Procedures shared by the spare cells and the functional ECO

# a line for the log and the stage's report
proc ::say { line } {
  puts $line
  puts $::report $line
}

proc ::elapsed { step } {
  say [format "%-40s %6.1f s" $step [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}

# pins of a cell and their nets, as a flat dict
proc ::connections { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# every cell of the block as name -> {master location orientation connections}
proc ::record_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [connections $inst]]
  }
  return $cells
}

# Wires of the nets whose pins changed since the record was taken
# A new, moved or resized cell touches all its nets, a cell left in place
# those of the pins that changed, and a removed cell those it had. Returns
# the signal nets that the router must route again.
proc ::unwire_touched { block record } {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [connections $inst]
    if { [dict exists $record $name] } {
      lassign [dict get $record $name] master location orient old_pins
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation]
           && $orient == [$inst getOrient] } {
        foreach {pin net} $old_pins {
          if { ![dict exists $pins $pin] || [dict get $pins $pin] != $net } {
            dict set touched $net 1
          }
        }
        foreach {pin net} $pins {
          if { ![dict exists $old_pins $pin] || [dict get $old_pins $pin] != $net } {
            dict set touched $net 1
          }
        }
        continue
      }
    }
    foreach {pin net} $pins {
      dict set touched $net 1
    }
  }
  dict for {name cell} $record {
    if { [$block findInst $name] == "NULL" } {
      foreach {pin net} [lindex $cell 3] {
        dict set touched $net 1
      }
    }
  }
  set signals {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend signals $name
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return $signals
}

# Detailed route, antenna repair, the flow's own mending of markers, fill.
# Returns the rounds of antenna repair.
proc ::route_and_fill { work } {
  set routing [list -output_drc [file join $work route_drc.rpt] -verbose 1]
  detailed_route {*}$routing
  set antenna_rounds 0
  while { [check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$routing
    incr antenna_rounds
  }
  if { [info exists ::env(POST_DETAIL_ROUTE_TCL)] } {
    set ::env(REPORTS_DIR) $work
    source $::env(POST_DETAIL_ROUTE_TCL)
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return $antenna_rounds
}

# router markers left on the block, written to a report
proc ::router_markers { block report } {
  drt::check_drc -output_file $report
  return [[$block findMarkerCategory DRC] getMarkerCount]
}
