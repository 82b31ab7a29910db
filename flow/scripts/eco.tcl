# Fireworm core ECO on the routed layout

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set reports [file join $::env(BUILD_DIR) reports]
set logs [file join $::env(BUILD_DIR) logs]
file mkdir $reports $logs
source [file join $::env(PROJECT_ROOT) flow scripts out_window.tcl]
set block [ord::get_db_block]

# Run flow scripts in sessions of their own, side by side
# Each job is a log file and a list of environment settings.
proc run_sessions {script threads jobs} {
  set channels {}
  foreach {log settings} $jobs {
    set command [list env {*}$settings openroad -no_init -no_splash -exit -threads $threads \
      [file join $::env(PROJECT_ROOT) flow scripts $script] >& $log]
    lappend channels [open "|$command" w] $log
  }
  foreach {channel log} $channels {
    if {[catch {close $channel} message]} {
      error "$script stopped ($message), see $log"
    }
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[string match {\[stage\]*} $line]} {
        puts $line
      }
    }
    close $file
  }
}

# Extract a saved database, with a copy of the parasitics for each corner
proc extract {stage} {
  run_sessions extract.tcl $::env(NUM_CORES) [list [file join $::logs 5_3_extract_$stage.log] \
    [list EXTRACT_DB=[file join $::env(BUILD_DIR) $stage.odb] EXTRACT_SPEF=[file join $::env(BUILD_DIR) $stage]]]
}

# Time a saved database in each mode and corner alone, as sign-off does
# Returns the slew, capacitance and fanout violations and the open nets
# of mode func at both corners, and its setup WNS at the slow corner.
proc time_corners {stage label} {
  set jobs {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      lappend jobs [file join $::logs 5_3_timing_${stage}_${mode}_$corner.log] [list CORNERS=$corner MODE=$mode \
        TIMING_DB=[file join $::env(BUILD_DIR) $stage.odb] TIMING_SPEF=[file join $::env(BUILD_DIR) $stage] \
        TIMING_LABEL=$label TIMING_REPORT=5_3_timing_$stage]
    }
  }
  run_sessions routed_timing.tcl 1 $jobs
  set electrical 0
  set open 0
  foreach corner {slow fast} {
    set file [open [file join $::logs 5_3_timing_${stage}_func_$corner.log]]
    set text [read $file]
    close $file
    if {![regexp -line {^\[result\] (\d+) (\d+) (\d+) (\d+)$} $text -> slew capacitance fanout corner_open]} {
      error "no result in the timing of $stage at the $corner corner"
    }
    incr electrical [expr {$slew + $capacitance + $fanout}]
    set open [expr {max($open, $corner_open)}]
    if {$corner eq "slow" && ![regexp -line {func slow: setup WNS (\S+) ns} $text -> setup]} {
      error "no setup WNS in the timing of $stage at the slow corner"
    }
  }
  return [list $electrical $open $setup]
}

# Report the timing of this session, with both corners loaded
proc report_session {label} {
  set out "\[stage\] $label, both corners loaded:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append out [format " %s setup %.3f ns (TNS %.3f ns), hold %.3f ns;" $corner \
      [sta::time_sta_ui [expr {min(0.0, [sta::worst_slack_scene $scene max])}]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [expr {min(0.0, [sta::worst_slack_scene $scene min])}]]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [sta::redirect_string_end]
  append out " [regexp -all -line {\(VIOLATED\)$} $violators] slew, capacitance and fanout violations"
  puts $out
}

# Note each cell and the pins of each net, to find what a repair touches
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc note_layout {} {
  set ::cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [cell_state $inst]
  }
  set ::nets_before [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::nets_before [$net getName] [net_pins $net]
    }
  }
}

# Hold cells in place
# With "unchanged", only the cells that the repair left as they were are
# held, so that new and changed cells move in legalization. With "placed",
# every cell is held, so that only new diodes move. The decap grid's cells
# are held too, since remove_fillers takes any decap or filler cell that is
# not locked, and the gap fill is never held.
set held_status [dict create]
proc hold_cells {which} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![string match decap_grid_* $name]} {
      continue
    }
    if {$which eq "unchanged" && !([dict exists $::cells_before $name] && [dict get $::cells_before $name] eq [cell_state $inst])} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED LOCKED}} {
      continue
    }
    dict set ::held_status $name $status
    $inst setPlacementStatus LOCKED
  }
  return [dict size $::held_status]
}

proc release_cells {} {
  dict for {name status} $::held_status {
    [$::block findInst $name] setPlacementStatus $status
  }
  set ::held_status [dict create]
}

# Route globally and mark no guide as congested
# The incremental global route, begun in this session after the routed
# database was read, routed none of the changed nets on pass E5. So the
# whole layout is routed globally again, which gives every net guides that
# fit the new placement, and the detailed router keeps the wires it finds.
# Guides in an overflowing cell come marked as congested, which stops the
# detailed router (DRT-0352). The overflow is the global route stage's own
# (232 edges on pass E5, where the detailed route was made all the same),
# so those guides are written again unmarked.
proc route_globally {label} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock $::env(MIN_ROUTING_LAYER)-TopMetal1
  foreach {layer adjustment} {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 1.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $::reports/5_3_congestion_$label.rpt
  set unmarked 0
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set connected [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
      incr unmarked
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  puts "\[stage\] $label: global route done, $unmarked congested guides unmarked"
}

# Route the nets without wires and put the gap fill back
# The router stops after 17 passes (0 to 16), as at the detailed route
# stage. Stopped after 9 on pass E5, it left 132 markers where 17 left 36.
proc route_changed {label} {
  route_globally $label
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::reports/5_3_route_drc_$label.rpt -droute_end_iter 16 -verbose 1
  set file [open $::reports/5_3_route_drc_$label.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set antenna_nets [check_antennas -report_file $::reports/5_3_antenna_$label.rpt]
  puts "\[stage\] $label: detailed route done, $markers router markers left, $antenna_nets nets break the antenna rule"
  return [list $markers $antenna_nets]
}

# Time the detailed route
extract 5_2_detail_route
lassign [time_corners 5_2_detail_route "detailed route"] electrical open setup

# Estimate new nets as heavy as the extracted ones
# Nets that a repair makes or changes fall back to the placement estimate.
# Against the extraction, that estimate of pass E5's nets above 50 fF was
# 1.3 times too light at the slow corner (median), so the slow corner's
# estimate is raised by that much.
set slow [sta::find_scene slow]
set_wire_rc -signal -corner slow -resistance [expr {[est::wire_signal_resistance $slow] * 1.15e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $slow] * 1.3e6}]
keep_repair_off_outputs

# Repair on the extracted wires, route the changed nets, extract again
# Both corners are loaded, so that setup and hold are repaired together,
# and the output bus stays out of the repair (out_window.tcl). The gap fill
# is taken out before the parasitics are read, since cells removed later
# stopped the repair with EST-0104. One round only: on pass E5 a second
# round on the first one's extraction took setup from -2.79 to -6.70 ns
# and the router markers from 132 to 247, since the rerouted nets detour
# round the wires that stay.
set spef_stage 5_2_detail_route
foreach round {1} {
  hold_cells placed
  remove_fillers
  release_cells
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(BUILD_DIR) ${spef_stage}_$corner.spef]
  }
  report_session "round $round, routed"
  if {$round == 1} {
    lassign [out_window_worst] out_setup out_hold
    puts [format "\[stage\] detailed route: output bus, each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
      $out_setup $out_hold]
  }
  note_layout

  # Repair to 70% of each limit
  # The repair's Steiner trees judge a net lighter than its extracted
  # wires. On pass E5, repair_design left 43 of the extracted violations
  # in this session at the limits themselves and 2 at 70% of them.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports test_mode]
  report_session "round $round, design repaired"
  # Repair setup by sizing and pin swaps
  # Buffering took setup to -0.17 ns in this session, but its 731 new
  # buffers doubled the rerouted nets, and their detours left -2.79 ns on
  # the extracted wires (pass E5).
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -sequence "sizeup,swap"
  report_session "round $round, setup repaired"
  repair_timing -hold -hold_margin 0.03
  report_session "round $round, hold repaired"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_repaired_$round.rpt
  report_checks -path_delay max -group_path_count 20 -format end >> $reports/5_3_repaired_$round.rpt

  # Legalize the new and changed cells among the held ones
  global_connect
  join_groups
  set held [hold_cells unchanged]
  if {[catch {detailed_placement} message]} {
    puts "\[stage\] legalization failed at the default reach ($message), trying 2,000 sites and 300 rows"
    detailed_placement -max_displacement {2000 300}
  }
  release_cells
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst])} {
      incr changed
    }
  }
  puts "\[stage\] round $round: $changed new and changed cells legalized among $held held ones"

  # Take the wires off every net whose pins changed or moved
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "\[stage\] round $round: $unrouted routed nets lost their wires"

  lassign [route_changed "round$round"] markers antenna_nets
  save_stage 5_3_eco
  extract 5_3_eco
  lassign [time_corners 5_3_eco "round $round"] electrical open setup
  set spef_stage 5_3_eco
}

# Repair antennas with diodes on the routed layout
# Diodes go on the routed nets that break the rule, which then lose their
# wires and are routed again. Put in before a repair round's route, they
# made the detailed router stop on pins of other changed nets that then
# had no access point (DRT-1231), so they come in a round of their own. On
# pass E5 that round's route of the long nets across the banks added 94
# Metal4 shorts at the banks' edges, and one rerouted net lost 3.5 ns, so
# its layout is kept only if it adds no router marker, no electrical
# violation and no more than 50 ps of setup slack.
set in_session 1
if {$antenna_nets > 0} {
  hold_cells placed
  remove_fillers
  set diodes [repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]
  release_cells
  puts "\[stage\] $diodes diodes on $antenna_nets nets"
  set in_session 0
  if {[catch {route_changed antennas} message]} {
    puts "\[stage\] the antenna round stopped ($message)"
  } else {
    lassign $message antenna_markers antenna_left
    save_stage 5_3_eco_antennas
    extract 5_3_eco_antennas
    lassign [time_corners 5_3_eco_antennas "antennas repaired"] antenna_electrical antenna_open antenna_setup
    if {$antenna_markers <= $markers && $antenna_electrical <= $electrical && $antenna_open == 0 &&
        $antenna_setup >= $setup - 0.05} {
      foreach suffix {.odb .spef _slow.spef _typ.spef _fast.spef} {
        file rename -force [file join $::env(BUILD_DIR) 5_3_eco_antennas$suffix] [file join $::env(BUILD_DIR) 5_3_eco$suffix]
      }
      lassign [list $antenna_markers $antenna_left $antenna_electrical $antenna_open $antenna_setup] \
        markers antenna_nets electrical open setup
      set in_session 1
      puts "\[stage\] the antenna round's layout is kept"
    }
  }
  if {!$in_session} {
    puts "\[stage\] the layout before the antenna round stands: $markers router markers, $antenna_nets nets break the antenna rule"
  }
}

# Time the ECO's layout with both corners loaded
if {$in_session && [catch {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(BUILD_DIR) 5_3_eco_$corner.spef]
  }
  report_session "ECO"
  lassign [out_window_worst] out_setup out_hold
  puts [format "\[stage\] ECO: output bus, each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    $out_setup $out_hold]
} message]} {
  puts "\[stage\] ECO: no timing with both corners loaded ($message)"
}

# Stop on any electrical violation or open net
# The rejected layout is kept for a look.
if {$electrical > 0 || $open > 0} {
  file copy -force [file join $::env(BUILD_DIR) 5_3_eco.odb] [file join $::env(BUILD_DIR) 5_3_eco_rejected.odb]
  error "$electrical slew, capacitance and fanout violations and $open open nets remain after the ECO (reports/5_3_timing_5_3_eco_func_*.rpt)"
}
