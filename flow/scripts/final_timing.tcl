# Extracted timing of the routed level in both modes

source [file join $::env(DESIGN_HOME) scripts stage_report.tcl]
source [file join $::env(DESIGN_HOME) scripts modes.tcl]
set report [file join $::env(REPORTS_DIR) 6_final_timing.rpt]
file delete $report

# Extracted again, so that the shift scenes added after the final report's
# own extraction time on the same wires.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
stage_report $report "routed, extracted"

sta::redirect_file_append_begin $report
foreach scene [sta::scenes] {
  puts "== [$scene name]"
  report_clock_latency -scenes [$scene name] -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts "Final timing: [exec grep -E {^(==|slow|fast|shift|hold cells)} $report]"
