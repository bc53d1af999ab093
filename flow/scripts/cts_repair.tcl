# Timing repair against the built tree
#
# The constraints are read again now that the tree stands, so that the port
# budgets count from the registers' mean clock arrival, as at sign-off.

source [file join $::env(DESIGN_HOME) scripts stage_report.tcl]
source [file join $::env(DESIGN_HOME) scripts modes.tcl]
set report [file join $::env(REPORTS_DIR) 4_cts_timing.rpt]
file delete $report

estimate_parasitics -placement
stage_report $report "clock tree, before repair"

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
stage_report $report "clock tree, after repair"

puts "Clock tree timing: [exec grep -E {^(==|slow|fast|shift|hold cells)} $report]"
