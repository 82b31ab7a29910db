# Fireworm core detailed route

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Count the markers of a router report
# The report is removed before each route, so a route that writes none is
# seen.
set drc_report $reports/5_2_route_drc.rpt
proc count_markers {report} {
  if {![file exists $report]} {
    puts "\[stage\] the router wrote no report $report"
    return -1
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# Route on Metal2 to Metal5
# The guides hold no TopMetal1, and the router is kept off it too. The
# router stops after 17 passes (0 to 16), whatever markers are left,
# because a further pass can raise the count again.
proc set_detail_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_detail_layers
set route_args [list -output_drc $drc_report -droute_end_iter 16 -verbose 1]
file delete $drc_report $reports/5_2_route_drc_before_diodes.rpt
detailed_route {*}$route_args
set markers [count_markers $drc_report]
puts "\[stage\] detailed route done, $markers router markers"
set violations [check_antennas -report_file $reports/5_2_antenna_before_diodes.rpt]
puts "\[stage\] $violations nets break the antenna rule after the route"
if {[file exists $drc_report]} {
  file copy -force $drc_report $reports/5_2_route_drc_before_diodes.rpt
}
save_stage 5_2_route_before_diodes
