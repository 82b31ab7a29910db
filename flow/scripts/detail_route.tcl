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
write_db [file join $::env(BUILD_DIR) 5_2_routed_before_diodes.odb]

# Repair the antennas on the routed nets by diodes, in one round
# Each round takes out the gap fill of the global route stage (decap and
# filler cells named FILLER_, never the fixed decap grid), puts a diode at
# the gates of each net still over the ratio, fills the gaps again and
# routes the touched nets again.
proc remove_gap_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
set violations [check_antennas]
set round 0
while {$violations > 0 && $round < 1} {
  incr round
  remove_gap_fill
  repair_antennas -ratio_margin 10
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 4 -verbose 1
  set violations [check_antennas]
  puts "\[stage\] antenna round $round: $violations nets break the antenna rule"
}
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
