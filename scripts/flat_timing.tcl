# Flat timing of d2d_rx with its four d2d_stripe instances, on extracted parasitics
#
# Runs as one of three steps, chosen by FLAT_STEP: extract (one level's SPEF
# at both corners, in openroad), time (one corner and one mode, in a timer
# session of its own) and summary (the tables over all sessions). Every step
# exits with 1 on a missing input, and summary also on negative slack, on a
# missed partition budget and on a figure that could not be measured.

set step $::env(FLAT_STEP)
set instances {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# Partition budgets by port group
# The partition's constraints give each clk_core port a share of the period
# outside it, counted from the mean clock arrival at its own registers, and a
# minimum of 0. Each check bounds the outside part of the path from one side.
set budget_checks {
  inputs  {max {at_most 0.6} min {at_least 0.0}}
  scan_en {max {at_most 0.4} min {at_least 0.0}}
  outputs {max {at_most 0.6} min {at_most 0.0}}
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc ::need { args } {
  foreach file $args {
    if { ![file readable $file] } {
      puts "FAIL missing input $file"
      exit 1
    }
  }
}

proc ::corner_libs { corner } {
  global kit
  set libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
  return [dict get $libs $corner]
}

# Placement estimate of an unrouted top
# Routed levels are read with the sign-off command's own parasitics. A top
# without wires gets the placement estimate instead, at nominal, for both
# corners, and is marked so.
if { $step == "extract" } {
  set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(FLAT_LEFS)]
  need {*}$lefs $::env(FLAT_DEF)
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(FLAT_DEF)
  set spef $::env(FLAT_SPEF)
  file mkdir [file dirname $spef]
  foreach lib [concat [corner_libs slow] $::env(FLAT_LIBS)] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $spef.estimate
  foreach corner {slow fast} {
    file copy -force $spef.estimate ${spef}_$corner
  }
  file delete $spef.estimate
  puts "Estimated parasitics of [[ord::get_db_block] getName] from placement: ${spef}_slow"
  exit 0
}

# Table over all sessions
if { $step == "summary" } {
  set failed 0
  set rows {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set file [file join $::env(FLAT_OUT) ${corner}_$mode.result]
      if { ![file readable $file] } {
        puts "FAIL no result for $corner $mode ($file)"
        set failed 1
        continue
      }
      set stream [open $file]
      set result [read $stream]
      close $stream
      if { ![dict exists $result setup] || ![dict exists $result hold] } {
        puts "FAIL incomplete result for $corner $mode"
        set failed 1
        continue
      }
      lappend rows [list $corner $mode $result]
    }
  }

  puts ""
  puts "Flat timing, d2d_rx with four d2d_stripe instances"
  puts [format "%-6s %-6s %-10s %9s %9s %6s %9s %9s %6s" corner mode parasitics "setup" "TNS" "fails" "hold" "THS" "fails"]
  foreach row $rows {
    lassign $row corner mode result
    lassign [dict get $result setup] wns tns count
    lassign [dict get $result hold] whs ths hold_count
    puts [format "%-6s %-6s %-10s %9.3f %9.3f %6d %9.3f %9.3f %6d" $corner $mode [dict get $result parasitics] \
      $wns $tns $count $whs $ths $hold_count]
    if { $wns < 0 || $whs < 0 } {
      set failed 1
    }
    if { [dict get $result parasitics] != "extracted" } {
      puts "  the top has no extracted parasitics here: figures are an estimate and do not pass"
      if { !$::env(FLAT_ALLOW_ESTIMATE) } {
        set failed 1
      }
    }
  }

  # Parasitics left out
  foreach row $rows {
    lassign $row corner mode result
    if { ![dict exists $result unannotated] } {
      puts "FAIL no parasitics coverage for $corner $mode"
      set failed 1
    } elseif { [llength [dict get $result unannotated]] } {
      set names [dict get $result unannotated]
      puts "FAIL $corner $mode: [llength $names] drivers with loads lack extracted wires, among them [lrange $names 0 5]"
      set failed 1
    }
  }

  # Partition budgets in each instance
  # FLAT_BUDGET_TIGHTEN moves every limit by that many ns towards failing, so
  # that the check can be seen to fail.
  set tighten $::env(FLAT_BUDGET_TIGHTEN)
  puts ""
  puts "Partition budgets: outside part of the path at each core port, ns from the mean early or late clk_core arrival at the"
  puts "instance's registers"
  if { $tighten != 0 } {
    puts "Every limit tightened by $tighten ns"
  }
  puts [format "%-6s %-6s %-22s %-9s %10s %10s %10s %10s" corner mode figure limit {*}$instances]
  foreach row $rows {
    lassign $row corner mode result
    if { ![dict exists $result budget] } {
      puts "FAIL no budget figures for $corner $mode"
      set failed 1
      continue
    }
    set budget [dict get $result budget]
    set period [dict get $result period]
    foreach side {early late} {
      set means [lmap instance $instances {
        expr { [dict exists $budget $instance $side] ? [format %.3f [dict get $budget $instance $side]] : "none" }
      }]
      puts [format "%-6s %-6s %-22s %-9s %10s %10s %10s %10s" $corner $mode "mean clock, $side" "" {*}$means]
    }
    set misses {}
    dict for {group checks} $budget_checks {
      dict for {check bound} $checks {
        lassign $bound sense share
        set limit [expr { $share * $period + ($sense == "at_most" ? -$tighten : $tighten) }]
        set cells {}
        foreach instance $instances {
          if { ![dict exists $budget $instance $group] } {
            lappend cells none
            lappend misses "FAIL $corner $mode $instance $group $check: no figure"
            continue
          }
          set figures [dict get $budget $instance $group]
          if { [dict exists $figures held] } {
            lappend cells "held [dict get $figures held]"
            continue
          }
          if { ![dict exists $figures $check] } {
            lappend cells none
            lappend misses "FAIL $corner $mode $instance $group $check: no figure"
            continue
          }
          lassign [dict get $figures $check] figure port
          lappend cells [format %.3f $figure]
          if { $sense == "at_most" ? $figure > $limit : $figure < $limit } {
            lappend misses [format "FAIL %s %s %s %s %s: %.3f at %s, limit %.3f" $corner $mode $instance $group $check $figure $port $limit]
          }
        }
        puts [format "%-6s %-6s %-22s %-2s %6.3f %10s %10s %10s %10s" $corner $mode "$group $check" \
          [expr { $sense == "at_most" ? "<=" : ">=" }] $limit {*}$cells]
      }
    }
    if { ![dict exists $result budget_problems] } {
      lappend misses "FAIL $corner $mode: incomplete budget result"
    }
    foreach problem [expr { [dict exists $result budget_problems] ? [dict get $result budget_problems] : {} }] {
      lappend misses "FAIL $corner $mode $problem"
    }
    foreach miss $misses {
      puts "  $miss"
    }
    if { [llength $misses] } {
      set failed 1
    }
  }
  puts ""
  if { $failed } {
    puts "Flat timing: FAIL"
    exit 1
  }
  puts "Flat timing: PASS"
  exit 0
}

# One corner and one mode
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top_spef $::env(FLAT_TOP_SPEF)_$corner
set stripe_spef $::env(FLAT_STRIPE_SPEF)_$corner
set parasitics [expr { [string match "*estimate*" [file tail $top_spef]] ? "estimate" : "extracted" }]
need {*}[corner_libs $corner] $::env(FLAT_TOP_NETLIST) $::env(FLAT_STRIPE_NETLIST) $top_spef $stripe_spef $::env(FLAT_SDC)
file mkdir $out
set report [file join $out ${corner}_$mode.rpt]
file delete [file join $out ${corner}_$mode.result] [file join $out ${corner}_$mode.budget]

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(FLAT_STRIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design d2d_rx

proc ::read_parasitics { } {
  global top_spef stripe_spef instances
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $stripe_spef
  }
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Sign-off holds scan_en low in functional mode, where the constraints leave
# it free so that the layout repairs the shift paths for hold. Flat timing
# holds it too, so that it judges the same paths as sign-off.
if { $mode == "func" } {
  set_case_analysis 0 [get_ports scan_en]
}

# The SDC's mean-arrival queries fix each net's reduced model, which the
# loads set after them would then miss. Reading the parasitics again after
# the SDC brings them in.
read_parasitics

# Reports
sta::redirect_file_begin $report
puts "Flat timing of d2d_rx, $corner corner, $mode mode, parasitics: $parasitics"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

set result [dict create corner $corner mode $mode parasitics $parasitics]
foreach {check side} {setup max hold min} {
  dict set result $check [list [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}

# Drivers that the parasitics leave out
# A net with loads but without extracted wires is timed as if it had none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial] } {
    set section [expr { $partial == "" ? "whole" : "partial" }]
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    set leaves 0
    set driver [sta::find_pin $name]
    if { $section == "whole" && $driver != "NULL" } {
      set pins [$driver connected_pin_iterator]
      while { [$pins has_next] } {
        if { ![get_property [$pins next] is_hierarchical] } {
          incr leaves
        }
      }
      $pins finish
    }
    if { $section == "partial" || $driver == "NULL" || $leaves > 1 } {
      lappend unannotated $name
    }
  }
}
dict set result unannotated $unannotated

# Partition ports
# Every clk_core port of each instance is sorted into a budget group, or is
# left out where the partition's constraints time it on another clock.
proc ::port_group { mode port } {
  set base $port
  set bit ""
  regexp {^(\w+?)(?:\[(\d+)\])?$} $port -> base bit
  if { $base in {clk_core phy_rx_clk rst_core_n scan_mode} } {
    return none
  }
  # In functional mode the lanes and scan chains 6 and 7 run on the forwarded
  # clock, under the partition's crossing bound.
  if { $mode == "func" && ($base == "phy_rx_data" || ($base in {scan_in scan_out} && $bit >= 6)) } {
    return none
  }
  if { $base == "scan_en" } {
    return scan_en
  }
  if { $base in {phy_rx_data lb_release lb_drop trn_tap_cmd trn_check cfg_sel cfg_write cfg_addr cfg_wdata scan_in} } {
    return inputs
  }
  if { [string match out_* $base]
       || $base in {phy_tap_ctrl lb_count lb_line lb_busy lb_run_start lb_lost lb_next_valid lb_next_follows trn_pass trn_done cfg_rdata cfg_ready cfg_irq scan_out} } {
    return outputs
  }
  return unknown
}

# Leaf drivers and loads on either side of a hierarchical pin
proc ::net_ends { pin instance } {
  set ends [dict create inside_driver {} inside_load {} outside_driver {} outside_load {}]
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [get_property $other is_hierarchical] } {
      continue
    }
    set side [expr { [string match $instance/* [get_full_name $other]] ? "inside" : "outside" }]
    set load [expr { [get_property $other direction] == "input" }]
    if { [get_property $other is_port] } {
      set load [expr { !$load }]
    }
    dict lappend ends ${side}_[expr { $load ? "load" : "driver" }] $other
  }
  $pins finish
  return $ends
}

# Latest (max) or earliest (min) arrival of clk_core data at a leaf pin for
# one edge, and the tightest required time there, in ns; empty where none.
proc ::core_times { pin side edge } {
  set other [expr { $side == "max" ? "min" : "max" }]
  set arrival ""
  set required ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { [lindex [split $tag " "] 3] != "clk_core" || [string match "*Filter*" $tag] } {
      continue
    }
    set time [expr { [$path arrival] * 1e9 }]
    if { $arrival == "" || [tcl::mathfunc::$side $time $arrival] != $arrival } {
      set arrival $time
    }
    set time [expr { [$path required] * 1e9 }]
    if { abs($time) < 1e6 && ($required == "" || [tcl::mathfunc::$other $time $required] != $required) } {
      set required $time
    }
  }
  $paths finish
  return [list $arrival $required]
}

# Partition budgets
# The timer keeps no times at a hierarchical pin. The pin lies on the wire
# from the driver on one side to the loads on the other, so each figure is
# read at the leaf pin next to it on the side that can only make it worse,
# and the wire across the pin counts as outside.
# The timer counts a delay at_mean_arrival from the reference register's
# late clock arrival where it takes a late data arrival or a hold capture,
# and from its early arrival otherwise. The figures do the same with the
# mean early (me) and late (ml) clk_core arrival at the instance's own
# registers, so that the clock derates fall out as they do in the partition's
# own timing. With T the period and u the partition's uncertainty (setup and
# hold, as in its constraints), over both edges:
#   inputs max   latest arrival at the load inside, less ml
#   inputs min   earliest arrival at the driver outside, less me
#   outputs max  T + me - u - R, with R the required time at the driver
#                inside over the loads outside only: the least, over those
#                loads, of their required time less the wire delay to them
#   outputs min  R - u - ml, with R the latest hold required time at a load
#                outside
# An output figure is the output delay that the top presents, so the max
# one compares with the budget and the min one with the partition's minimum
# output delay of 0. Ports held constant by the mode's case analysis have no
# paths and are listed as held. A port without a figure is a problem, which
# the summary fails.
set period [get_property [get_clocks clk_core] period]
set setup_uncertainty 0.2
set hold_uncertainty 0.05
set held [dict create func {scan_en} shift {}]
dict set result period $period
sta::find_requireds
set latencies [::clock_arrival::latencies]
set problems {}
set listing {}
foreach instance $instances {
  set early {}
  set late {}
  if { [dict exists $latencies clk_core] } {
    dict for {pin corners} [dict get $latencies clk_core] {
      if { ![string match $instance/* [get_full_name $pin]]
           || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      foreach {side name} {min early max late} {
        set times {}
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          if { [lindex $key 0] == "clk_core" } {
            lappend times $time
          }
        }
        if { [llength $times] } {
          lappend $name [expr { [tcl::mathfunc::$side {*}$times] * 1e9 }]
        }
      }
    }
  }
  if { ![llength $early] || ![llength $late] } {
    lappend problems "$instance: clk_core reaches none of its registers"
    continue
  }
  set early [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
  set late [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  dict set result budget $instance early $early
  dict set result budget $instance late $late

  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set group [port_group $mode $port]
    if { $group == "none" } {
      continue
    }
    if { $group == "unknown" } {
      lappend problems "$instance/$port: in no budget group"
      continue
    }
    set ends [net_ends $pin $instance]
    set figures [dict create]
    if { $group in {inputs scan_en} } {
      set loads [dict get $ends inside_load]
      set drivers [dict get $ends outside_driver]
      if { $group in [dict get $held $mode] } {
        set values [lsort -unique [lmap load $loads { sta::pin_sim_logic_value $load }]]
        if { $values ni {0 1} } {
          lappend problems "$instance/$port: not held in $mode mode"
        } else {
          dict set result budget $instance $group held $values
          lappend listing [format "%-10s %-18s %-8s %9s" $instance $port $group "held $values"]
        }
        continue
      }
      set latest ""
      set earliest ""
      foreach edge {rise fall} {
        foreach load $loads {
          set arrival [lindex [core_times $load max $edge] 0]
          if { $arrival != "" && ($latest == "" || $arrival > $latest) } {
            set latest $arrival
          }
        }
        foreach driver $drivers {
          set arrival [lindex [core_times $driver min $edge] 0]
          if { $arrival != "" && ($earliest == "" || $arrival < $earliest) } {
            set earliest $arrival
          }
        }
      }
      if { $latest != "" } {
        dict set figures max [expr { $latest - $late }]
      }
      if { $earliest != "" } {
        dict set figures min [expr { $earliest - $early }]
      }
    } else {
      set drivers [dict get $ends inside_driver]
      set loads [dict get $ends outside_load]
      set setup ""
      set hold ""
      foreach edge {rise fall} {
        foreach driver $drivers {
          set start [lindex [core_times $driver max $edge] 0]
          foreach load $loads {
            lassign [core_times $load max $edge] arrival required
            if { $start != "" && $arrival != "" && $required != "" } {
              set at_pin [expr { $required - ($arrival - $start) }]
              if { $setup == "" || $at_pin < $setup } {
                set setup $at_pin
              }
            }
          }
        }
        foreach load $loads {
          set required [lindex [core_times $load min $edge] 1]
          if { $required != "" && ($hold == "" || $required > $hold) } {
            set hold $required
          }
        }
      }
      if { $setup != "" } {
        dict set figures max [expr { $period + $early - $setup_uncertainty - $setup }]
      }
      if { $hold != "" } {
        dict set figures min [expr { $hold - $hold_uncertainty - $late }]
      }
    }

    lappend listing [format "%-10s %-18s %-8s %9s %9s" $instance $port $group \
      {*}[lmap check {max min} { expr { [dict exists $figures $check] ? [format %.3f [dict get $figures $check]] : "none" } }]]

    # worst figure of the group
    foreach check {max min} {
      if { ![dict exists $figures $check] } {
        lappend problems "$instance/$port: no clk_core path for $check"
        continue
      }
      set figure [dict get $figures $check]
      set sense [lindex [dict get $budget_checks $group $check] 0]
      if { [dict exists $result budget $instance $group $check] } {
        set worst [lindex [dict get $result budget $instance $group $check] 0]
        if { $sense == "at_most" ? $figure <= $worst : $figure >= $worst } {
          continue
        }
      }
      dict set result budget $instance $group $check [list $figure $port]
    }
  }
}
dict set result budget_problems $problems
set stream [open [file join $out ${corner}_$mode.budget] w]
puts $stream "Outside part of the path at each partition port, $corner corner, $mode mode, ns"
puts $stream [format "%-10s %-18s %-8s %9s %9s" instance port group max min]
puts $stream [join $listing "\n"]
close $stream

set stream [open [file join $out ${corner}_$mode.result] w]
puts $stream $result
close $stream
puts "Flat timing $corner $mode ($parasitics): setup [dict get $result setup], hold [dict get $result hold]"
if { [dict exists $result budget] } {
  puts "Budgets: [dict get $result budget]"
}
foreach problem $problems {
  puts "Budget problem: $problem"
}
exit 0
