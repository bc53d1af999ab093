# Slew, load, setup and hold repair on the routed database, judged on OpenRCX's extraction

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set work [file join $::env(OBJECTS_DIR) eco [file rootname [file tail $output]]]
set extraction $::env(ECO_EXTRACT)
set slew_margin $::env(SLEW_MARGIN)
set cap_margin $::env(CAP_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0 }]
set started [clock milliseconds]

foreach file [concat $input $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(FUNC_SDC) $extraction] {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    exit 1
  }
}
file delete -force $work
file mkdir $work [file dirname $output]
set report [open $::env(ECO_REPORT) w]

# a line for the log and the report
proc ::say { line } {
  puts $line
  puts $::report $line
}

proc ::elapsed { step } {
  say [format "%-40s %6.1f s" $step [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $input
set block [ord::get_db_block]
say "ECO of [$block getName] on $input"

# Parasitics from OpenRCX
# The router's own extraction reads about a quarter of the resistance that
# OpenRCX reads on the long band wires (700 against 2,660 ohm on one 1 mm
# Metal5 wire), and so less than half the slew there (0.31 against 0.75 ns).
# Each extraction therefore goes through a DEF to openroad, which applies the
# platform's rules with capacitance 12% up at the slow corner and 12% down at
# the fast one.
proc ::extract { stem } {
  global work
  set log [file join $work $stem.extract.log]
  write_def [file join $work $stem.def]
  set ::env(ECO_DEF) [file join $work $stem.def]
  set ::env(ECO_LEFS) $::env(ADDITIONAL_LEFS)
  set ::env(ECO_SPEF) [file join $work $stem.spef]
  if { [catch { exec $::env(OPENROAD) -threads $::env(NUM_CORES) -no_init -exit $::extraction > $log 2>@1 }] } {
    puts "FAIL extraction of the $stem database, see $log"
    exit 1
  }
}

proc ::read_parasitics { stem } {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::work $stem.spef_$corner]
  }
}

# Pins near a limit
# Rows of every pin against its slew or capacitance limit, from the
# timer's report: the worst row, and those within margin percent of their
# limit, worst first, each as {ratio pin value limit}.
proc ::near_limit { check margin } {
  with_output_to_variable text {
    report_check_types -$check -max_count 10000000 -digits 4 -no_line_splits
  }
  set worst {}
  set near {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value] } {
      continue
    }
    set row [list [expr { $value / $limit }] $pin $value $limit]
    if { $worst == {} || [lindex $row 0] > [lindex $worst 0] } {
      set worst $row
    }
    if { $value > $limit * (1.0 - $margin / 100.0) } {
      lappend near $row
    }
  }
  return [list $worst [lsort -real -decreasing -index 0 $near]]
}

# Nets that case analysis holds constant
# The sign-off command's timer judges slew and load on the nets that the
# constraints' case analysis holds constant, and the router's timer leaves
# them out of both its reports and its repair. The scan_mode tree, a chain
# of small inverters across the south band, reached 1.146 ns of slew at
# sign-off (limit 0.75) while the router's timer reported nothing there. So slew and load are read
# and repaired with scan_mode free, and slack with it held at 0, as the
# functional constraints hold it.
proc ::free_held { } {
  unset_case_analysis [get_ports scan_mode]
}

proc ::hold_held { } {
  set_case_analysis 0 [get_ports scan_mode]
}

# Sign-off wants a buffer between every port and its logic. The functional
# mode leaves the scan ports unchecked, so the setup repair took the buffers
# of a scan input out as unneeded. They are held while it runs.
proc ::set_port_buffers_touch { held } {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch $held
      }
    }
  }
}

# Figures of one state of the database, as a dict
proc ::measure { } {
  set figures [dict create]
  free_held
  foreach {check margin} [list max_slew $::slew_margin max_capacitance $::cap_margin] {
    lassign [near_limit $check $margin] worst near
    dict set figures $check worst $worst
    dict set figures $check near $near
    set over 0
    foreach row $near {
      incr over [expr { [lindex $row 0] > 1.0 }]
    }
    dict set figures $check over $over
  }
  hold_held
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set figures slack [$scene name] $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  return $figures
}

# worst slack of one side over the scenes of a state
proc ::worst_slack { figures side } {
  set worst {}
  dict for {scene sides} [dict get $figures slack] {
    set slack [dict get $sides $side]
    if { $worst == {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc ::list_near { figures check } {
  foreach row [lrange [dict get $figures $check near] 0 19] {
    lassign $row ratio pin value limit
    say [format "  %-60s %7.4f of %7.4f" $pin $value $limit]
  }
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

elapsed "database read"
extract before
read_parasitics before

# Functional constraints as the flow reads them once the tree stands. The
# parasitics are read again after them, since the mean-arrival queries of
# the constraints fix the reduced model of every net they time.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Test knob
# ECO_SLEW_LIMIT replaces the slew limit of the constraints, so that the
# repair can be tried on a layout that meets its own. Library limits that are
# tighter still hold.
if { [info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) != "" } {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  say "Slew limit $::env(ECO_SLEW_LIMIT) ns (ECO_SLEW_LIMIT) in place of the constraints' limit"
}
read_parasitics before
elapsed "extracted and timed"

set before [measure]
set slew_near [dict get $before max_slew near]
set cap_near [dict get $before max_capacitance near]
say "Before: [llength $slew_near] pins within ${slew_margin}% of their slew limit, [llength $cap_near] within\
  ${cap_margin}% of their capacitance limit"
list_near $before max_slew
list_near $before max_capacitance

say [format "Before: setup slack %.3f ns, hold slack %.3f ns" [worst_slack $before max] [worst_slack $before min]]

if { ![llength $slew_near] && ![llength $cap_near] && [worst_slack $before max] >= $setup_margin
     && [worst_slack $before min] >= $hold_margin } {
  file copy -force $input $output
  say "No pin is within the margins of its limits and no path misses, so the database is written unchanged."
  elapsed "done"
  close $report
  exit 0
}

if { [info exists ::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
if { [info exists ::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set routing [list -output_drc [file join $work route_drc.rpt] -verbose 1]

# Rounds of repair
# Buffers that the repair adds can still break the limit once they are
# routed and extracted: one round under a trial limit of 0.5 ns left 13 pins
# over it, many at its own buffers. A further round runs while any pin is
# over its limit, up to ECO_ROUNDS.
set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1 }]
set after $before
for { set round 1 } { $round <= $rounds } { incr round } {
  if { $round > 1 && [dict get $after max_slew over] + [dict get $after max_capacitance over] == 0
       && [worst_slack $after max] >= 0.0 && [worst_slack $after min] >= $hold_margin } {
    break
  }

  # cells and connections before the repair
  remove_fillers
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
  }

  global_route -start_incremental
  free_held
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  hold_held

  # Setup and hold on the extracted wires
  # The flow's own repairs judge nominal capacitance, while this extraction,
  # like sign-off's, takes it 12% up at the slow corner and down at the fast
  # one, so paths can miss here that met there. They are repaired to a margin,
  # since the nets that the repair changes are timed without wires until the
  # next extraction.
  if { [worst_slack $after max] < $setup_margin } {
    set_port_buffers_touch 1
    repair_timing -setup -setup_margin $setup_margin
    set_port_buffers_touch 0
  }
  if { [worst_slack $after min] < $hold_margin } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }

  # Legalization that moves only new and resized cells
  # Every other placed cell is locked while the placer runs, so that no
  # neighbour shifts and takes its wires into the reroute.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
         && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed or moved lose their wires
  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [connections $inst]
    if { [dict exists $cells $name] } {
      lassign [dict get $cells $name] master location old_pins
      dict unset cells $name
      incr resized [expr { $master != [[$inst getMaster] getName] }]
      incr moved [expr { $location != [$inst getLocation] }]
      if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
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
    } else {
      incr added
    }
    foreach {pin net} $pins {
      dict set touched $net 1
    }
  }
  dict for {name cell} $cells {
    foreach {pin net} [lindex $cell 2] {
      dict set touched $net 1
    }
  }
  set unwired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  say "Round $round: $added cells added, $resized resized, [dict size $cells] removed, $moved moved;\
    [dict size $touched] nets touched, and the wires of the $unwired that still had them removed"
  global_route -end_incremental
  elapsed "round $round, placed and globally routed"

  # detailed route, antenna repair and the flow's own mending of markers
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
  elapsed "round $round, routed"

  extract round$round
  read_parasitics round$round
  set after [measure]
  say "Round $round: [dict get $after max_slew over] pins over their slew limit,\
    [dict get $after max_capacitance over] over their capacitance limit"
  elapsed "round $round, extracted and timed"
}
write_db $output

# Router markers left on the finished layout
set markers_report [file join [file dirname $output] [file rootname [file tail $output]].markers.rpt]
drt::check_drc -output_file $markers_report
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas]

# Before and after
say ""
say [format "%-34s %12s %12s" "" before after]
foreach {check title unit} {max_slew slew ns max_capacitance capacitance pF} {
  set margin [expr { $check == "max_slew" ? $slew_margin : $cap_margin }]
  say [format "%-34s %12d %12d" "$title over its limit" [dict get $before $check over] [dict get $after $check over]]
  say [format "%-34s %12d %12d" "$title within ${margin}% of its limit" \
    [llength [dict get $before $check near]] [llength [dict get $after $check near]]]
  set worst {}
  foreach state [list $before $after] {
    lassign [dict get $state $check worst] ratio pin value limit
    lappend worst [format "%.3f %s" $value $unit]
  }
  say [format "%-34s %12s %12s" "worst $title" {*}$worst]
}
foreach scene [dict keys [dict get $before slack]] {
  foreach {side title} {max setup min hold} {
    say [format "%-34s %12.3f %12.3f" "$title slack, $scene, ns" \
      [dict get $before slack $scene $side] [dict get $after slack $scene $side]]
  }
}
foreach state {before after} {
  lassign [dict get [set $state] max_slew worst] ratio pin value limit
  say [format "worst slew %-6s %s, %.4f of %.4f ns" $state $pin $value $limit]
}
say "rounds [expr { $round - 1 }], router markers $markers ($markers_report), antenna violations $antennas"
list_near $after max_slew
list_near $after max_capacitance

set failed 0
if { $markers > 0 } {
  say "FAIL the router left $markers markers"
  set failed 1
}
if { [dict get $after max_slew over] > 0 } {
  say "FAIL [dict get $after max_slew over] pins over their slew limit after the repair"
  set failed 1
}
foreach {side title} {max setup min hold} {
  if { [worst_slack $after $side] < 0.0 } {
    say [format "FAIL %s slack %.3f ns after the repair" $title [worst_slack $after $side]]
    set failed 1
  }
}
elapsed [expr { $failed ? "done, failed" : "done" }]
close $report
exit $failed
