# Windows of the output bus against out_clk, one corner at a time
# With both corners loaded OpenSTA gives the forwarded clock out_clk one
# latency for both, the fast one for the early edge and the slow one for
# the late edge, so a repair session sees setup at the slow corner and hold
# at the fast corner about 1.5 ns worse than each corner alone does, as the
# sign-off times them. These procedures read each port's window from the
# arrivals of its data and of link_clk at the out_clk mux, one corner at a
# time, and keep the repair sessions off the ports.

# The arrival at a pin at one corner, of paths from link_clk's rising edge;
# for a clock pin only its own rising edge (edges rise).
proc corner_arrival {name corner side {edges {rise fall}}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  set found ""
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) (\S+) } [$path tag] -> path_corner clock clock_edge]} {
        error "unparsed path tag at $name: [$path tag]"
      }
      if {$path_corner ne $corner || $clock ne "link_clk" || $clock_edge ne "^"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "no $side arrival of link_clk at $name at the $corner corner"
  }
  return $found
}

# Window and delay figures
# The cells' delays are measured ones (sg13g2_dlygate4sd3_1 into the next
# cell, and driving the port's 0.1 pF as the last one).
set out_period 10.0
set out_setup_limit [expr {$out_period - 6.45 - 0.255}]
set out_hold_limit [expr {0.66 + 0.05}]
set cell_slow 0.64
set cell_fast 0.24
set last_slow 0.43
set last_fast 0.16
set clock_pin u_out_framer.u_out_clock_mux.mux_cell/X

proc port_slacks {port count} {
  set data_slow [corner_arrival $port slow max]
  set data_fast [corner_arrival $port fast min]
  set clock_slow [corner_arrival $::clock_pin slow min rise]
  set clock_fast [corner_arrival $::clock_pin fast max rise]
  set added_slow [expr {$count * $::cell_slow + ($count > 0 ? $::last_slow : 0.0)}]
  set added_fast [expr {$count * $::cell_fast + ($count > 0 ? $::last_fast : 0.0)}]
  set setup [expr {$clock_slow + $::out_setup_limit - $data_slow - $added_slow}]
  set hold [expr {$data_fast + $added_fast - $clock_fast - $::out_hold_limit}]
  return [list $setup $hold]
}

# The worst port slacks at each corner alone, as placed
proc out_window_worst {} {
  sta::worst_slack_cmd max
  set worst_setup Inf
  set worst_hold Inf
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^out_(data\[\d+\]|valid|frame)$} [$bterm getName]]} {
      lassign [port_slacks [$bterm getName] 0] setup hold
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  return [list $worst_setup $worst_hold]
}

# Keep a repair session off the output bus
# Its delay cells are set per port above and kept; the mixed-corner
# latency of out_clk would otherwise make repair_timing buffer the bus.
# This exception is read in the repair sessions only, never in the SDC.
proc keep_repair_off_outputs {} {
  set_false_path -to [get_ports {out_valid out_frame out_data[*]}]
}

# Even out each port's window by the cells in front of it
# The cell counts above come from estimates of the cells' delays, and a
# step of one sg13g2_dlygate4sd3_1 moves a port by 0.64 ns at the slow
# corner and 0.24 ns at the fast one, coarser than the window left once
# the corners part. Each round reads every port's two slacks at each
# corner alone and moves the port one step towards the smaller: a cell's
# master down or up the ladder of delay cells, or one cell more at its
# end. Four rounds at most; a port already within 0.1 ns of balance stays.
set out_ladder {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc out_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match out_delay_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc set_chain_touch {chain port value} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  foreach cell $chain {
    lappend nets [[$cell findITerm A] getNet]
  }
  foreach net $nets {
    if {$value} {
      set_dont_touch [get_nets [$net getName]]
    } else {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
  foreach cell $chain {
    if {$value} {
      set_dont_touch [get_cells [$cell getName]]
    } else {
      unset_dont_touch [get_cells [$cell getName]]
    }
  }
}

proc out_step {port direction} {
  set chain [out_chain $port]
  if {[llength $chain] == 0} {
    return 0
  }
  set db [ord::get_db]
  set_chain_touch $chain $port 0
  set moved 0
  if {$direction > 0} {
    foreach cell $chain {
      set level [lsearch -exact $::out_ladder [[$cell getMaster] getName]]
      if {$level >= 0 && $level < [llength $::out_ladder] - 1} {
        $cell swapMaster [$db findMaster [lindex $::out_ladder [expr {$level + 1}]]]
        set moved 1
        break
      }
    }
    if {!$moved} {
      set block [ord::get_db_block]
      set last [lindex $chain end]
      set port_net [[$block findBTerm $port] getNet]
      set name "[$last getName]_more"
      set cell [odb::dbInst_create $block [$db findMaster [lindex $::out_ladder 0]] $name]
      lassign [[$last findITerm X] getAvgXY] found x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      [$last findITerm X] disconnect
      [$last findITerm X] connect $net
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $port_net
      lappend chain $cell
      set moved 1
    }
  } else {
    foreach cell [lreverse $chain] {
      set level [lsearch -exact $::out_ladder [[$cell getMaster] getName]]
      if {$level > 0} {
        $cell swapMaster [$db findMaster [lindex $::out_ladder [expr {$level - 1}]]]
        set moved 1
        break
      }
    }
  }
  set_chain_touch $chain $port 1
  return $moved
}

proc balance_out_ports {parasitics} {
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics $parasitics
    sta::worst_slack_cmd max
    set moves 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {![regexp {^out_(data\[\d+\]|valid|frame)$} $port]} {
        continue
      }
      lassign [port_slacks $port 0] setup hold
      if {$hold < $setup - 0.1} {
        incr moves [out_step $port 1]
      } elseif {$setup < $hold - 0.1} {
        incr moves [out_step $port -1]
      }
    }
    estimate_parasitics $parasitics
    lassign [out_window_worst] worst_setup worst_hold
    puts [format "\[stage\] output bus, round %d: %d cells changed; each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
      $round $moves $worst_setup $worst_hold]
    if {$moves == 0} {
      break
    }
  }
}
