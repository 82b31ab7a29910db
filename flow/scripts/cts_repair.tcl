# Fireworm core timing repair after the clock trees

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 4_2_cts

# Read the constraints against the built trees
# Once the trees are built, the port budgets count from each clock's mean
# register arrival and every clock is propagated.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc report_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "\[stage\] %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (worst of both corners)" $label \
    [sta::time_sta_ui [expr {min(0.0, $setup)}]] [sta::time_sta_ui $total] [sta::time_sta_ui [expr {min(0.0, $hold)}]]]
}

report_slack "before repair"
set hold_before [count_cells hold*]

# Repair setup at both corners by sizing, then legalize
# With buffering, repair_timing strings single-fanout buf_1 cells in long
# chains on the CORDIC stages and makes setup worse, so only sizing is
# allowed here.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_buffering
global_connect
detailed_placement
estimate_parasitics -placement
report_slack "setup repaired"

# Delay the output bus against out_clk
# out_clk leaves through its mux beside the output registers, so the bus
# changes too soon after it at the fast corner. Delay cells in front of each
# output port move it into the window, 0.66 to 3.55 ns after out_clk at the
# port. With both corners loaded OpenSTA gives the forwarded clock one
# latency for both, the fast one for the early edge and the slow one for
# the late edge, so repair_timing sees setup at the slow corner 1.5 ns too
# early and hold at the fast corner 1.5 ns too late; the sign-off times
# each corner in a session of its own. One cell count for every port does
# not fit every port's window (out_data[0] misses setup at the slow
# corner), so each port's own window is read here at each corner, from the
# arrivals of its data and of link_clk at the out_clk mux, and each port
# gets the count of cells that leaves the most slack on both sides. The
# cells and their nets are kept from repair.
source [file join $::env(PROJECT_ROOT) flow scripts out_window.tcl]

sta::worst_slack_cmd max
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
set counts [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^out_(data\[\d+\]|valid|frame)$} $port]} {
    continue
  }
  set best -1
  set best_score -Inf
  for {set count 0} {$count <= 4} {incr count} {
    lassign [port_slacks $port $count] setup hold
    set score [expr {min($setup, $hold)}]
    if {$score > $best_score} {
      set best $count
      set best_score $score
    }
  }
  dict set counts $port $best
  lassign [port_slacks $port $best] setup hold
  puts [format "\[stage\] %s: %d delay cells, estimated setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    $port $best $setup $hold]
  if {$best == 0} {
    continue
  }
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  set net [odb::dbNet_create $block "out_delay_${delayed}_in"]
  $driver disconnect
  $driver connect $net
  set nets [list $net]
  for {set step 0} {$step < $best} {incr step} {
    set cell [odb::dbInst_create $block $delay_master "out_delay_${delayed}_$step"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$step == $best - 1} {
      set net $port_net
    } else {
      set net [odb::dbNet_create $block "out_delay_${delayed}_${step}_net"]
    }
    [$cell findITerm X] connect $net
    lappend nets $net
    set_dont_touch [get_cells [$cell getName]]
  }
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
  incr delayed
}
global_connect
detailed_placement
balance_out_ports -placement
global_connect
detailed_placement
estimate_parasitics -placement
lassign [out_window_worst] worst_setup worst_hold
puts [format "\[stage\] delayed $delayed output ports; each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
  $worst_setup $worst_hold]
keep_repair_off_outputs

# Repair hold at both corners, then legalize
# A margin of 0.03 ns covers the difference to extracted parasitics.
repair_timing -hold -hold_margin 0.03
global_connect
detailed_placement
estimate_parasitics -placement
report_slack "hold repaired"
puts "\[stage\] [expr {[count_cells hold*] - $hold_before}] hold buffers"

# Repair setup again by sizing, where the hold buffers took it
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_buffering
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "setup repaired again"

# Stop on any cell or SRAM supply pin left off the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every supply pin"
  }
}

save_stage 4_3_cts_repair
