# Clock report of d2d_rx over both levels: insertion, skew and hold cells
#
# Runs as one of three steps, chosen by CLOCK_STEP: clock (one corner, flat,
# functional mode, in sta), cells (hold cells of one level's final DEF, in
# openroad) and summary (tables and limits). Every step exits with 1 on a
# missing input, and summary also on a missed limit.

set step $::env(CLOCK_STEP)
set instances {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CLOCK_OUT)
file mkdir $out

proc ::need { args } {
  foreach file $args {
    if { ![file readable $file] } {
      puts "FAIL missing input $file"
      exit 1
    }
  }
}

proc ::stats { values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Hold cells of one level
# The repair names its hold buffers hold*, and delay cells come only from
# repair, since synthesis maps none. Both count, over all cells but macros,
# partitions and fill.
if { $step == "cells" } {
  set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(CLOCK_LEFS)]
  need {*}$lefs $::env(CLOCK_DEF)
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
  set block [ord::get_db_block]
  set count 0
  set hold_area 0.0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set cell_area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    set area [expr { $area + $cell_area }]
    if { [string match "hold*" [$inst getName]] || [string match "sg13g2_dlygate*" [$master getName]] } {
      incr count
      set hold_area [expr { $hold_area + $cell_area }]
    }
  }
  set level [$block getName]
  set stream [open [file join $out $level.cells] w]
  puts $stream [dict create level $level count $count hold_area $hold_area area $area]
  close $stream
  puts [format "Hold cells of %s: %d, %.1f of %.1f um2 (%.2f%%)" $level $count $hold_area $area [expr { 100 * $hold_area / $area }]]
  exit 0
}

# Tables and limits
if { $step == "summary" } {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
  set forwarded_limit $::env(CLOCK_FORWARDED_LIMIT)
  set hold_limit $::env(CLOCK_HOLD_LIMIT)
  set failed 0
  proc ::check { ok text } {
    if { !$ok } {
      puts "  FAIL $text"
      set ::failed 1
    }
  }
  proc ::load { file } {
    if { ![file readable $file] } {
      puts "FAIL missing result $file"
      set ::failed 1
      return ""
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
  }

  foreach corner {slow fast} {
    set result [load [file join $out $corner.clock]]
    if { $result == "" } {
      continue
    }
    puts ""
    puts "clk_core at the $corner corner, ns from the clk_core port (parasitics: [dict get $result parasitics])"
    puts [format "%-44s %6s %7s %7s %7s" sinks count min mean max]
    dict for {group figures} [dict get $result groups] {
      lassign $figures low mean high count
      puts [format "%-44s %6d %7.3f %7.3f %7.3f" $group $count $low $mean $high]
      check [expr { $high <= $insertion_limit }] [format "%s: insertion %.3f ns over %.2f ns" $group $high $insertion_limit]
    }
    lassign [dict get $result core] low mean high count
    set skew [expr { $high - $low }]
    puts [format "core skew over both levels, SRAM clocks included: %.3f ns (%d sinks, limit %.2f)" $skew $count $skew_limit]
    check [expr { $skew <= $skew_limit }] [format "core skew %.3f ns over %.2f ns at %s" $skew $skew_limit $corner]
    lassign [dict get $result registers] low mean high count
    puts [format "core skew of the registers alone: %.3f ns (%d sinks)" [expr { $high - $low }] $count]
    dict for {clock figures} [dict get $result forwarded] {
      lassign $figures low mean high count
      set skew [expr { $high - $low }]
      puts [format "%-14s skew %.3f ns, insertion %.3f to %.3f ns (%d registers, limit %.2f)" $clock $skew $low $high $count $forwarded_limit]
      check [expr { $skew <= $forwarded_limit }] [format "%s skew %.3f ns over %.2f ns at %s" $clock $skew $forwarded_limit $corner]
    }
  }

  puts ""
  puts [format "%-12s %8s %12s %12s %7s" level "hold cells" "area um2" "of um2" share]
  foreach level {d2d_stripe d2d_rx} {
    set cells [load [file join $out $level.cells]]
    if { $cells == "" } {
      continue
    }
    set share [expr { 100 * [dict get $cells hold_area] / [dict get $cells area] }]
    puts [format "%-12s %8d %12.1f %12.1f %6.2f%%" $level [dict get $cells count] [dict get $cells hold_area] [dict get $cells area] $share]
    check [expr { $share < $hold_limit }] [format "%s hold cells %.2f%% of cell area, limit %.1f%%" $level $share $hold_limit]
  }
  puts ""
  if { $failed } {
    puts "Clock report: FAIL"
    exit 1
  }
  puts "Clock report: PASS"
  exit 0
}

# One corner, flat
set corner $::env(CLOCK_CORNER)
set top_spef $::env(CLOCK_TOP_SPEF)_$corner
set stripe_spef $::env(CLOCK_STRIPE_SPEF)_$corner
set parasitics [expr { [string match "*estimate*" [file tail $top_spef]] ? "estimate" : "extracted" }]
set libs [dict get [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]] $corner]
need {*}$libs $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_STRIPE_NETLIST) $top_spef $stripe_spef $::env(CLOCK_SDC)

foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(CLOCK_STRIPE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design d2d_rx
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $stripe_spef
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $stripe_spef
}

# Latencies
# Each sink's latency is taken midway between its early and late arrival, as
# for the port budgets, so that the 5% derates do not count as skew. Clock
# gates are no sinks. The latencies come from the constraints' own helper.
set sinks [::clock_arrival::latencies]
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"]
if { ![dict exists $sinks clk_core] || [llength $srams] != 17 } {
  puts "FAIL clk_core reaches no register, or [llength $srams] SRAM clock pins were found where 17 are placed"
  exit 1
}

proc ::latency { times } {
  return [expr { [lindex [dict values $times] 0] / 1e-9 }]
}

proc ::group_of { name } {
  if { [regexp {^(u_stripe\d)/} $name -> instance] } {
    return "$instance registers"
  }
  return "d2d_rx registers"
}

set groups [dict create]
set registers {}
dict for {pin times} [dict get $sinks clk_core] {
  if { [string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set time [latency $times]
  dict lappend groups [group_of [get_full_name $pin]] $time
  lappend registers $time
}
set core $registers
foreach pin $srams {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times clk_core] } {
    puts "FAIL no clk_core arrival at [get_full_name $pin]"
    exit 1
  }
  set time [latency [dict get $times clk_core]]
  dict lappend groups "SRAM [get_full_name [get_cells -of_objects $pin]]" $time
  lappend core $time
}

set result [dict create corner $corner parasitics $parasitics]
foreach group [lsort [dict keys $groups]] {
  dict set result groups $group [stats [dict get $groups $group]]
}
dict set result core [stats $core]
dict set result registers [stats $registers]
foreach group {0 1 2 3} {
  set clock phy${group}_rx_clk
  if { ![dict exists $sinks $clock] } {
    puts "FAIL $clock reaches no register"
    exit 1
  }
  dict set result forwarded $clock [stats [lmap time [dict values [dict get $sinks $clock]] { latency $time }]]
}

set stream [open [file join $out $corner.clock] w]
puts $stream $result
close $stream
puts "Clock latencies at $corner ($parasitics): [dict get $result core]"
exit 0
