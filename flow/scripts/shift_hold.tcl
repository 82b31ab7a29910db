# Fireworm core hold repair in scan shift

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 4_3_cts_repair

# Read the shift constraints against the built trees
# The functional repair sees only mode func. In shift the tester's budgets
# count from the core_clk pin, every register takes core_clk, and the scan
# paths between registers clocked apart (the rst_n synchronizers on the
# root, the ring and link trees behind their test muxes) are timed only here.
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc report_hold {label} {
  puts [format "\[stage\] %s: shift hold WNS %.3f ns, setup WNS %.3f ns (worst of both corners)" $label \
    [sta::time_sta_ui [expr {min(0.0, [sta::worst_slack_cmd min])}]] \
    [sta::time_sta_ui [expr {min(0.0, [sta::worst_slack_cmd max])}]]]
}

report_hold "before repair"
report_checks -path_delay min -group_path_count 20 -format end > [file join $::env(BUILD_DIR) reports 4_4_shift_hold.rpt]

# Repair hold in shift, then legalize
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0.03
global_connect
join_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold "hold repaired"
puts "\[stage\] [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers in shift"
report_checks -path_delay min -group_path_count 20 -format end >> [file join $::env(BUILD_DIR) reports 4_4_shift_hold.rpt]

save_stage 4_4_shift_hold
