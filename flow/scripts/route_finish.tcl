# Markers that the detailed router leaves, mended on the routed design

set left [finish_route]
puts "Router markers left after mending: $left"
if { $left > 0 } {
  drt::check_drc -output_file [file join $::env(REPORTS_DIR) 5_route_markers.rpt]
}
