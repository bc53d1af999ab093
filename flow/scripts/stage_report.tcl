# Timing, clock and area summary of a stage, shared by the stage hooks

# hold cells as the repair names them
proc ::hold_cells { } {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "hold*" [$inst getName]] } {
      set master [$inst getMaster]
      incr count
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  return [list $count $area]
}

proc ::cell_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return $area
}

# clock arrival at a pin, midway between early and late, in ns
proc ::pin_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

# Clock tree path of a hardened block's clock pin in its timing view, to its
# latest sink, at the given input slew. The least path ends at the SRAM clock
# pins, which the partition's tree starts early on purpose, so the registers
# lie near the largest path: the midpoint of the two read 0.25 ns early.
proc ::view_insertion { lib pin slew } {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "no pin $pin in $lib"
  }
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if { $at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template row] } {
    error "no max_clock_tree_path for $pin in $lib"
  }
  set delays [split $row ","]
  set slews [lrepeat [llength $delays] 0.0]
  set table [string first "lu_table_template($template)" $text]
  if { $table >= 0 && [regexp -start $table {index_1\("([^"]+)"\)} $text -> index] } {
    set slews [split $index ","]
  }
  return [table_value $slews $delays $slew]
}

# linear reading of a one-dimensional table, held at its ends
proc ::table_value { points values x } {
  if { [llength $points] < 2 || $x <= [lindex $points 0] } {
    return [lindex $values 0]
  }
  for { set i 1 } { $i < [llength $points] } { incr i } {
    set x1 [lindex $points $i]
    if { $x <= $x1 } {
      set x0 [lindex $points [expr { $i - 1 }]]
      set y0 [lindex $values [expr { $i - 1 }]]
      set y1 [lindex $values $i]
      return [expr { $y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0) }]
    }
  }
  return [lindex $values end]
}

proc ::spread { times } {
  set sorted [lsort -real $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [format "%4d pins  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f" [llength $times] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# Arrival of each functional clock at registers, macros and, at the top, at
# the partitions' registers by way of their views, from the clock port.
proc ::clock_arrivals { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [get_cells [$inst getName]]
    }
  }
  foreach scene {slow fast} {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set registers {}
      foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set time [pin_arrival $pin $scene]
        if { $time != "" && [lsearch -exact $macros [$pin instance]] < 0 } {
          lappend registers $time
        }
      }
      set sinks {}
      foreach cell $macros {
        foreach pin [get_pins -quiet -of_objects $cell] {
          if { ![get_property $pin is_register_clock] } {
            continue
          }
          set clocks [get_property $pin clocks]
          if { $clocks != {} && [lsearch -exact [get_name $clocks] $name] >= 0 } {
            lappend sinks [list [get_full_name $pin] [pin_arrival $pin $scene]]
          }
        }
      }
      if { $registers == {} } {
        continue
      }
      puts [format "%-5s %-12s registers %s" $scene $name [spread $registers]]
      foreach sink $sinks {
        lassign $sink pin time
        set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        set view [lsearch -inline $::env([string toupper $scene]_LIB_FILES) "*/${cell}_$scene.lib"]
        if { $view != "" } {
          set inner [view_insertion $view [lindex [split $pin /] end] [get_property [get_pins $pin] slew_max_rise]]
          puts [format "%-5s %-12s %s at %6.3f, its registers at %6.3f" $scene $name $pin $time [expr { $time + $inner }]]
        } else {
          puts [format "%-5s %-12s %s at %6.3f" $scene $name $pin $time]
        }
      }
    }
  }
}

proc ::stage_report { file title } {
  sta::redirect_file_append_begin $file
  puts "== $title"
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach side {max min} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      puts [format "%-11s %-5s worst %8.3f tns %10.3f" $name [expr { $side == "max" ? "setup" : "hold" }] \
        [expr { $worst * 1e9 }] [expr { $total * 1e9 }]]
    }
  }
  clock_arrivals
  lassign [hold_cells] count area
  set cells [cell_area]
  puts [format "hold cells %d, %.0f um2, %.2f%% of %.0f um2 cell area" $count $area \
    [expr { 100.0 * $area / $cells }] $cells]
  report_design_area
  sta::redirect_file_end
}
