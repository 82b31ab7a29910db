# Fireworm core antenna repair on the routed layout

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts routed.tcl]
open_stage 5_2_route_before_diodes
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

proc set_detail_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set route_args [list -output_drc $drc_report -droute_end_iter 16 -verbose 1]
set markers [count_markers $reports/5_2_route_drc_before_diodes.rpt]
set_detail_layers
set violations [check_antennas]
puts "\[stage\] detailed route: $markers router markers, $violations nets break the antenna rule"

# Repair the antennas by diodes, up to three rounds
# Each round takes out the gap fill (FILLER_ cells, never the fixed decap
# grid) so that the diodes find sites beside their gates, fills the gaps
# again and routes the changed nets. repair_antennas routes those nets
# globally first, so it gets the global route's layers, with TopMetal1
# open but empty so that Metal5 over the banks stays usable.
set round 0
while {$violations > 0 && $round < 3} {
  incr round
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route_layers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  set_detail_layers
  file delete $drc_report
  detailed_route {*}$route_args
  set markers [count_markers $drc_report]
  set violations [check_antennas]
  puts "\[stage\] antenna round $round: $markers router markers, $violations nets break the antenna rule"
}

# Report the antennas and markers left
set violations [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "\[stage\] $violations nets break the antenna rule"
save_stage 5_2_detail_route
puts "\[stage\] $markers router markers left"

# Route the open nets again
# The router can leave a net that sign-off's extraction reads as open
# without a marker, while LVS passes on the same layout (the branch of
# spare_25_lo_1 to its spare flop's D and SCD). Routed again among the same
# wires, such a net comes out the same, wire for wire, and reads open
# again. So a tie cell that drives an open net is mirrored in its row
# first (the site allows it), which moves its output pin by about 0.8 um
# and gives the router another shape. Each open net then loses its wires,
# the layout is routed globally again, so that the net gets guides among
# the routed wires, and the router routes it anew.
extract 5_2_detail_route
set open [open_nets [file join $::env(BUILD_DIR) 5_2_detail_route_slow.spef]]
puts "\[stage\] [llength $open] open nets on sign-off's extraction[expr {[llength $open] ? ": [join $open {, }]" : ""}]"
if {[llength $open] > 0} {
  set block [ord::get_db_block]
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  foreach name $open {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin]]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get $mirror [$inst getOrient]]
        $inst setLocation {*}$corner
        $inst setPlacementStatus $status
        puts "\[stage\] [$inst getName] mirrored to [$inst getOrient]"
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  check_placement -verbose
  global_route_layers
  global_route -allow_congestion -congestion_report_file $reports/5_2_congestion_open.rpt
  puts "\[stage\] global route done, [unmark_congested_guides] congested guides unmarked"
  set_detail_layers
  file delete $drc_report
  detailed_route {*}$route_args
  set markers [count_markers $drc_report]
  set violations [check_antennas -report_file $reports/5_2_antenna.rpt]
  puts "\[stage\] open nets routed again: $markers router markers, $violations nets break the antenna rule"
  save_stage 5_2_detail_route
  extract 5_2_detail_route
  set open [open_nets [file join $::env(BUILD_DIR) 5_2_detail_route_slow.spef]]
  puts "\[stage\] [llength $open] open nets left on sign-off's extraction[expr {[llength $open] ? ": [join $open {, }]" : ""}]"
}
