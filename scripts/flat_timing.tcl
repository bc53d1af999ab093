# Flat timing of d2d_rx with its four d2d_stripe instances, on extracted parasitics
#
# Runs in openroad as one of three steps, chosen by FLAT_STEP: extract (one
# level's SPEF at both corners), time (one corner and one mode, in a session
# of its own) and summary (the table over all sessions). Every step exits with
# 1 on a missing input, and time and summary also on negative slack.

set step $::env(FLAT_STEP)
set instances {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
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

# Parasitics of one level
# The kit has one set of extraction rules, at nominal. The slow corner takes
# their capacitance 12% up (max RC) and the fast corner 12% down (min RC),
# the spread that sign-off applies to the same rules. A top without wires
# gets the placement estimate instead, at nominal, and is marked so.
if { $step == "extract" } {
  set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(FLAT_LEFS)]
  need {*}$lefs $::env(FLAT_DEF)
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(FLAT_DEF)
  set spef $::env(FLAT_SPEF)
  file mkdir [file dirname $spef]

  if { [info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) } {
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

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${spef}_slow
  adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
  write_spef ${spef}_fast
  puts "Extracted [[ord::get_db_block] getName]: ${spef}_slow ${spef}_fast"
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

  # Partition budgets in each instance
  set margin $::env(FLAT_BUDGET_MARGIN)
  puts ""
  puts "Partition core ports (func), worst slack of the paths through them in each instance, ns"
  puts [format "%-6s %-14s %9s %9s %9s %9s %8s" corner check {*}$instances spread]
  foreach row $rows {
    lassign $row corner mode result
    if { $mode != "func" } {
      continue
    }
    foreach check {input_setup input_hold output_setup output_hold} {
      set values {}
      foreach instance $instances {
        if { ![dict exists $result budget $instance $check] } {
          puts "FAIL no budget figure for $instance $check at $corner"
          set failed 1
          lappend values NaN
          continue
        }
        lappend values [dict get $result budget $instance $check]
      }
      if { "NaN" in $values } {
        continue
      }
      set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
      puts [format "%-6s %-14s %9.3f %9.3f %9.3f %9.3f %8.3f" $corner $check {*}$values $spread]
      if { [tcl::mathfunc::min {*}$values] < 0 } {
        puts "  FAIL $check at $corner: negative slack at the ports of an instance"
        set failed 1
      }
      if { $spread > $margin } {
        puts "  FAIL $check at $corner: instances differ by more than $margin ns"
        set failed 1
      }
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
file delete [file join $out ${corner}_$mode.result]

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

# Partition ports
# One set of partition budgets must hold in all four instances. Each
# instance's worst slack over the paths through its core ports shows that,
# with the top's wires around it, and the four must agree within the margin
# that the summary gives.
if { $mode == "func" } {
  set input_ports {lb_release lb_drop trn_tap_cmd* trn_check cfg_sel cfg_write cfg_addr* cfg_wdata* scan_in* scan_en}
  set output_ports {phy_tap_ctrl* out_* lb_count* lb_line* lb_busy trn_pass* trn_done cfg_rdata* cfg_ready cfg_irq scan_out*}
  foreach instance $instances {
    set inputs [get_pins [lmap name $input_ports { string cat $instance/ $name }]]
    set outputs [get_pins [lmap name $output_ports { string cat $instance/ $name }]]
    foreach {check pins side} [list input_setup $inputs max input_hold $inputs min \
                                 output_setup $outputs max output_hold $outputs min] {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if { [llength $ends] } {
        dict set result budget $instance $check [get_property [lindex $ends 0] slack]
      }
    }
  }
}

set stream [open [file join $out ${corner}_$mode.result] w]
puts $stream $result
close $stream
puts "Flat timing $corner $mode ($parasitics): setup [dict get $result setup], hold [dict get $result hold]"
if { [dict exists $result budget] } {
  puts "Budgets: [dict get $result budget]"
}
exit 0
