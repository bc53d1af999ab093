# Setup repair on the legal placement, then the placed timing report
#
# Clocks are still ideal here, so the report shows logic and wire delay with
# the uncertainty and derates of the SDC. The paths before repair point at the
# RTL and the floorplan, those after it at what the clock tree must absorb.

set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
estimate_parasitics -placement

sta::redirect_file_begin $report
puts "== before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout} -digits 3
sta::redirect_file_end

repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

sta::redirect_file_append_begin $report
puts "== after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "failing endpoints [sta::endpoint_violation_count max]"
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 40 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 3
sta::redirect_file_end

puts "Placed timing: [exec grep -E {^(==|worst|tns)} $report]"
