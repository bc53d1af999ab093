# Timing on the global routes, in both modes, before detailed routing

source [file join $::env(DESIGN_HOME) scripts stage_report.tcl]
set report [file join $::env(REPORTS_DIR) 5_grt_timing.rpt]
file delete $report
estimate_parasitics -global_routing
stage_report $report "global route"

# Overflow that the global routes leave, summed over the congested gcell
# edges of the route's last congestion report.
set overflow 0
set edges 0
set congestion ""
foreach candidate [glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]] {
  if { $congestion == "" || [file mtime $candidate] > [file mtime $congestion] } {
    set congestion $candidate
  }
}
if { $congestion != "" } {
  set stream [open $congestion]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {congestion:([0-9]+)} $line -> tracks] } {
      incr overflow $tracks
      incr edges
    }
  }
  close $stream
}

sta::redirect_file_append_begin $report
puts "global route overflow $overflow tracks on $edges gcell edges ([file tail $congestion])"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout} -digits 3
sta::redirect_file_end

puts "Global route timing: [exec grep -E {^(==|slow|fast|shift|hold cells|global route overflow)} $report]"
