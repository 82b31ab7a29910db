# Fireworm core detailed route

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Route on Metal2 to Metal5
# The guides hold no TopMetal1, and the router is kept off it too. The
# router stops after 17 passes (0 to 16), whatever markers are left: in the
# third pass it reached 857 markers by then, from 29,333, and pass 17 went
# back up to 1,923.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 16 -verbose 1]
detailed_route {*}$route_args
puts "\[stage\] detailed route done"

# Count the antenna faults left after the jumpers at global route
# Diodes wait for a route with fewer markers. On the third pass's route
# (857 markers, 206 nets over the ratio) one round of 453 diodes, with the
# gap fill taken out and put back, took the route to 20,344 markers, and
# four passes brought it back only to 3,546.
set violations [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "\[stage\] $violations nets break the antenna rule"

save_stage 5_2_detail_route

# Report the router's markers
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set file [open $reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "\[stage\] $markers router markers left"
