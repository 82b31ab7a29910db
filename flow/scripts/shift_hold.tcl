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

# Keep the hold delay off rst_n's way to the root's synchronizers
# The staging and core rst_n synchronizers stand beside the pin on the
# root, and in mode func rst_n meets their recovery check within the 3.4 ns
# window that the chip's pins give. In shift the link and ring reset
# synchronizers, on later trees, share rst_n's first nets with them, and
# delay cells put there fail recovery at u_core_reset_sync in mode func.
# The nets that lead to the root's synchronizers are held, so the delay
# goes on the branches that need it.
set root_resets [get_pins {u_staging_reset_sync.*/RESET_B u_core_reset_sync.*/RESET_B}]
if {[llength $root_resets] != 4} {
  error "expected the four RESET_B pins of the root's synchronizers, found [llength $root_resets]"
}
set held_pins [get_fanin -to $root_resets -flat]
set held_names [dict create]
foreach pin $held_pins {
  dict set held_names [get_full_name $pin] 1
}
set block [ord::get_db_block]
set held_db_nets [dict create]
foreach pin $held_pins {
  set name [get_full_name $pin]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "no database terminal for $name"
  }
  set net [$term getNet]
  if {$net ne "NULL"} {
    dict set held_db_nets [$net getName] $net
  }
}

# Loads on those nets that lead elsewhere move behind a buffer of their own
set split 0
dict for {net_name db_net} $held_db_nets {
  set driver ""
  set others {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![dict exists $held_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  if {$driver eq ""} {
    set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$driver getAvgXY] found x y
  }
  set name rst_n_branch_[incr split]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm X] connect $branch
}
estimate_parasitics -placement
set held_nets [get_nets [dict keys $held_db_nets]]
set_dont_touch $held_nets
puts "\[stage\] held [llength $held_nets] nets from rst_n to the root's synchronizers, $split branches split off"

# Repair hold in shift, then legalize
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0.03
unset_dont_touch $held_nets
global_connect
join_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold "hold repaired"
puts "\[stage\] [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers in shift"
report_checks -path_delay min -group_path_count 20 -format end >> [file join $::env(BUILD_DIR) reports 4_4_shift_hold.rpt]

# Give the later trees' reset synchronizers room for removal
# In shift the ring and link synchronizers take core_clk through their
# test muxes and trees, about 3.5 ns after the pin, and rst_n reaches
# them over two long nets (330 to 370 fF). The placement estimate takes
# those nets about 0.53 ns slower than their wires, so a removal check met
# on the estimate can fail at sign-off. Each synchronizer whose removal
# slack in shift is under that gap and a margin gets one delay cell on its
# reset pins. Their recovery in func and bist is timed against link_clk and
# ring_clk, with time to spare.
set removal_margin 0.70
set delayed 0
foreach sync {u_ring_reset_sync u_link_reset_sync} {
  set pins [get_pins $sync.*/RESET_B]
  if {[llength $pins] != 2} {
    error "expected the two RESET_B pins of $sync, found [llength $pins]"
  }
  set slack [expr {min([get_property [lindex $pins 0] slack_min], [get_property [lindex $pins 1] slack_min])}]
  if {$slack >= $removal_margin} {
    puts [format "\[stage\] %s: removal slack in shift %.3f ns, no delay" $sync $slack]
    continue
  }
  set net [get_nets -of_objects [lindex $pins 0]]
  if {[get_full_name $net] ne [get_full_name [get_nets -of_objects [lindex $pins 1]]]} {
    error "the reset pins of $sync are on two nets"
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name ${sync}_removal_delay -net_name ${sync}_removal_delay_net
  incr delayed
  puts [format "\[stage\] %s: removal slack in shift %.3f ns, one delay cell on its reset pins" $sync $slack]
}
if {$delayed > 0} {
  global_connect
  join_groups
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  foreach sync {u_ring_reset_sync u_link_reset_sync} {
    set pins [get_pins $sync.*/RESET_B]
    puts [format "\[stage\] %s: removal slack in shift now %.3f ns" $sync \
      [expr {min([get_property [lindex $pins 0] slack_min], [get_property [lindex $pins 1] slack_min])}]]
  }
  report_hold "removal delay added"
}

save_stage 4_4_shift_hold
