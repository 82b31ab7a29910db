# Fireworm core ECO on the routed layout

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts routed.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts limits.tcl]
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

# Run flow scripts in sessions of their own, a few side by side
# Each job is a log file and a list of environment settings.
proc run_sessions {script threads jobs} {
  set batch [expr {max(1, $::env(NUM_CORES) / $threads)}]
  for {set first 0} {$first < [llength $jobs]} {incr first $batch} {
    set channels {}
    foreach {log settings} [lrange $jobs $first [expr {$first + $batch - 1}]] {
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
}

# Time a saved layout in each mode and corner alone, as sign-off does
# Returns a dictionary of the slew, capacitance and fanout violations and
# the open nets summed over modes and corners, the pins at or near a slew or
# capacitance limit in any of them, the setup WNS of mode func at the slow
# corner, the worst hold WNS, and the hold misses of mode shift.
proc time_corners {stage label} {
  set jobs {}
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      lappend jobs [file join $::logs 5_3_timing_${stage}_${mode}_$corner.log] [list CORNERS=$corner MODE=$mode \
        TIMING_DB=[file join $::env(BUILD_DIR) $stage.odb] TIMING_SPEF=[file join $::env(BUILD_DIR) $stage] \
        TIMING_LABEL=$label TIMING_REPORT=5_3_timing_$stage]
    }
  }
  run_sessions routed_timing.tcl 1 $jobs
  set result [dict create electrical 0 electrical_pins {} open 0 hold 0.0 shift_hold {}]
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      set file [open [file join $::logs 5_3_timing_${stage}_${mode}_$corner.log]]
      set text [read $file]
      close $file
      if {![regexp -line {^\[result\] (\d+) (\d+) (\d+) (\d+) (\S+) (\S+)$} $text -> slew capacitance fanout open setup hold]} {
        error "no result in the timing of $stage in mode $mode at the $corner corner"
      }
      dict incr result electrical [expr {$slew + $capacitance + $fanout}]
      dict incr result open $open
      dict set result hold [expr {min([dict get $result hold], $hold)}]
      if {$mode eq "func" && $corner eq "slow"} {
        dict set result setup $setup
      }
      if {$mode eq "shift"} {
        foreach {-> pin slack} [regexp -all -line -inline {^\[hold\] (\S+) (\S+)$} $text] {
          dict lappend result shift_hold $pin $slack
        }
      }
      foreach {-> section pin} [regexp -all -line -inline {^\[near\] (\S+) (\S+) \S+ \S+$} $text] {
        if {[lsearch -exact [dict get $result electrical_pins] $pin] < 0} {
          dict lappend result electrical_pins $pin
        }
      }
    }
  }
  return $result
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
  set violations 0
  foreach row [limit_rows] {
    if {[lindex $row 4] < 0.0} {
      incr violations
    }
  }
  append out " $violations slew, capacitance and fanout violations"
  puts $out
}

# Read a dictionary entry, or a default where it has none
proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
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

proc remove_gap_fill {} {
  hold_cells placed
  remove_fillers
  release_cells
}

# Keep the detailed router to Metal2 to Metal5
proc set_detail_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# List the nets that a router report's markers name
# A report that does not exist names none.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

# Fill the gaps and route the nets without wires
# The router stops after 17 passes (0 to 16), as at the detailed route
# stage. Where markers are left, the signal and clock nets that they name
# lose their wires, get guides among the routed wires and are routed anew,
# up to two times, since the router's passes keep a short in place while
# both of its nets keep their wires. Returns the router markers and the
# nets over the antenna ratio.
proc route_detailed {label} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set_detail_layers
  set drc_report $::reports/5_3_route_drc_$label.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
  set markers [count_markers $drc_report]
  set attempt 0
  while {$markers > 0 && $attempt < 2} {
    incr attempt
    set names {}
    foreach name [marker_nets $drc_report] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend names $name
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    if {[llength $names] == 0} {
      break
    }
    global_route_layers routed
    global_route -allow_congestion -congestion_report_file $::reports/5_3_congestion_${label}_marked$attempt.rpt
    set unmarked [unmark_congested_guides]
    set_detail_layers
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
    set left [count_markers $drc_report]
    puts "\[stage\] $label: $markers router markers, [llength $names] nets on them routed anew ([join $names {, }]), $unmarked congested guides unmarked: $left markers"
    set markers $left
  }
  set antenna_nets [check_antennas -report_file $::reports/5_3_antenna_$label.rpt]
  puts "\[stage\] $label: detailed route done, $markers router markers left, $antenna_nets nets over the antenna ratio"
  return [list $markers $antenna_nets]
}

# Count the markers of a router report
# A route that writes no report has none.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# Time the detailed route
extract 5_2_detail_route
set before [time_corners 5_2_detail_route "detailed route"]
dict set before markers [count_markers $reports/5_2_route_drc.rpt]
set_detail_layers
dict set before antennas [check_antennas -report_file $reports/5_3_antenna_before.rpt]
puts "\[stage\] detailed route: [dict get $before markers] router markers, [dict get $before antennas] nets over the antenna ratio"

# Take out the gap fill
# This goes before the parasitics are read: removed later, the cells
# stopped the repair with EST-0104.
remove_gap_fill
note_layout

# Read the extracted wires into the repair session
# Both corners are loaded, so that setup and hold are repaired together.
# Nets that the repair makes or changes fall back to the placement
# estimate. That estimate reads nets above 50 fF about 1.3 times lighter
# than the extraction at the slow corner (median), so the slow corner's
# estimate is raised by that much.
set slow [sta::find_scene slow]
set_wire_rc -signal -corner slow -resistance [expr {[est::wire_signal_resistance $slow] * 1.15e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $slow] * 1.3e6}]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(BUILD_DIR) 5_2_detail_route_$corner.spef]
}
report_session "detailed route"
lassign [out_window_worst] out_setup out_hold
puts [format "\[stage\] detailed route: output bus, each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
  $out_setup $out_hold]
keep_repair_off_outputs

# Read the extracted wires again after a change of cells
# replace_cell and insert_buffer leave the estimator's state behind the
# netlist, and the hold repair then stops with EST-0104. New nets take the
# placement estimate.
proc read_wires {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(BUILD_DIR) 5_2_detail_route_$corner.spef]
  }
}

# Size up the drivers that break a limit or come within the margin of it
# A stronger cell of the same function meets the limit without a new net,
# and only the driver's own nets are routed again. repair_design with
# margins buffers hundreds of nets for a few pins, and its new nets can come
# back from every reroute over the antenna ratio. A buffer or inverter goes
# to drive 8 or 16, any other cell to its next drive. A pin whose driver has
# no stronger cell is reported and left. The pins are those that a mode and
# corner timed alone finds, as sign-off times them, and those that this
# session finds, because with both corners loaded a pin just over a limit
# at sign-off can read at the limit here. Pins within the margin
# (limits.tcl) are taken too, since the ECO's own routing moves their load.
proc stronger_cell {master} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family drive]} {
    return ""
  }
  if {[regexp {^sg13g2_(buf|inv)$} $family]} {
    set drives [expr {$drive < 8 ? {8 16} : {16}}]
  } else {
    set drives {2 4 8 16}
  }
  foreach stronger $drives {
    if {$stronger <= $drive} {
      continue
    }
    set name ${family}_$stronger
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      return $name
    }
  }
  return ""
}

unset_case_analysis [get_ports test_mode]
set session_rows [limit_rows]
set_case_analysis 0 [get_ports test_mode]
set limit_pins [dict get $before electrical_pins]
foreach row $session_rows {
  lassign $row section name
  if {$section ne "fanout" && [lsearch -exact $limit_pins $name] < 0} {
    lappend limit_pins $name
  }
}
puts "\[stage\] [llength $limit_pins] pins at or within [expr {round($::limit_margin * 100)}]% of a slew or capacitance limit"
set sized {}
set block_outputs {}
foreach name $limit_pins {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] != 1} {
    puts "\[stage\] $name is at or near a limit on no single net, left"
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $cell]
    set inst [$block findInst $driver_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $driver_name]]
    }
    if {$inst eq "NULL" || [dict exists $sized [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq "" && [[$inst getMaster] isBlock]} {
      lappend block_outputs $driver $inst
      continue
    }
    if {$stronger eq ""} {
      puts "\[stage\] $name is at or near a limit, and its driver [$inst getName] ($master) has no stronger cell, left"
      continue
    }
    if {[catch {replace_cell $cell $stronger} message]} {
      puts "\[stage\] $name is at or near a limit, and its driver [$inst getName] ($master) was kept ($message)"
      continue
    }
    dict set sized [$inst getName] "$master to $stronger"
  }
}
dict for {name change} $sized {
  puts "\[stage\] $name sized up, $change"
}

# Buffer the memory outputs that break a limit or come within the margin
# An SRAM's output has no stronger cell, so a buffer at the pin takes the
# net's loads and the SRAM drives only the short wire to it. Legalization
# puts the buffer on the nearest free site below the macro, whose pins lie
# on its bottom edge. The wires are read again before and after, since
# the sizing above leaves the estimator's state behind the netlist.
set buffered 0
if {[llength $block_outputs] > 0} {
  read_wires
}
foreach {driver inst} $block_outputs {
  set pin_name [get_full_name $driver]
  set iterm [$inst findITerm [get_property $driver lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "no terminal for the memory output $pin_name"
  }
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  incr buffered
  set buffer [insert_buffer -net [get_nets -of_objects $driver] -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name eco_macro_out_$buffered -net_name eco_macro_out_net_$buffered]
  puts "\[stage\] $pin_name is at or near a limit: buffered by [get_full_name $buffer] (sg13g2_buf_8) at $location um"
}
if {$buffered > 0} {
  read_wires
}
report_session "drivers sized up"

# Size up the buffers on the recovery paths that miss
# rst_n reaches the link and ring reset synchronizers through a
# set_max_delay of one core period across the die, and diodes on its long
# wire can take the recovery check at u_link_reset_sync below zero. Each
# buffer on such a path goes to drive 8, which needs no new net.
set resized 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
  if {![string match */RESET_B [get_full_name [$path_end pin]]]} {
    continue
  }
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      if {[catch {replace_cell $cell sg13g2_buf_8} message]} {
        puts "\[stage\] [get_full_name $cell] on the recovery path to [get_full_name [$path_end pin]] kept as $master ($message)"
        continue
      }
      puts "\[stage\] [get_full_name $cell] on the recovery path to [get_full_name [$path_end pin]] sized up, $master to sg13g2_buf_8"
      incr resized
    }
  }
}
report_session "recovery paths sized up"

read_wires

# List the core clock's registers that miss setup by more than a slack
# Each entry is the data pin, the slack in ns and the output pins along the
# path after the launching register. Ports, SRAM pins and clock gates are
# left out. The path objects are read to the end before any other timing
# query, which would free them.
proc register_paths {slack per_endpoint} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 1000 \
      -endpoint_path_count $per_endpoint] {
    set clock [get_property $path_end endpoint_clock]
    set data [get_full_name [$path_end pin]]
    if {$clock eq "" || [get_full_name $clock] ne "core_clk" || ![regexp {/D$} $data]} {
      continue
    }
    set outputs {}
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[regexp {/Q$} [get_full_name $pin]]} {
        set outputs {}
      } else {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend found [list $data [sta::time_sta_ui [$path_end slack]] $outputs]
  }
  return $found
}

# Size up the weak gates on the paths that miss setup
# The repairs before routing sized the gates against estimated wires, and
# on the long multiply and CORDIC nets the routed wires leave drive-1 gates
# with slews of 0.3 to 0.7 ns. Each gate after the launching register on a
# path that misses by more than 0.3 ns, whose output slew is over 0.15 ns,
# goes to its next drive (a buffer or inverter to drive 8). Only the sized
# cells' nets are routed again. repair_timing is not used here, because its
# sizing of every failing path reroutes over a thousand nets.
set setup_sized 0
foreach round {1 2} {
  set outputs {}
  foreach entry [register_paths -0.3 3] {
    foreach name [lindex $entry 2] {
      if {[lsearch -exact $outputs $name] < 0} {
        lappend outputs $name
      }
    }
  }
  foreach name $outputs {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set cell [lindex [get_cells -of_objects $pin] 0]
    set master [get_property [lindex [get_lib_cells -of_objects $cell] 0] name]
    set stronger [stronger_cell $master]
    if {$stronger eq "" || [get_property $pin slew_max] < 0.15} {
      continue
    }
    if {[catch {replace_cell $cell $stronger} message]} {
      puts "\[stage\] [get_full_name $cell] on a failing setup path kept as $master ($message)"
      continue
    }
    incr setup_sized
  }
  read_wires
}
report_session "$setup_sized gates on failing setup paths sized up"

# Clock the registers that still miss setup later
# A delay cell on the clock pins of a leaf net's failing registers moves
# their capture edge later (useful skew). A register is taken only where the
# paths that it launches keep 1 ns beyond the delay, and its data input keeps
# 0.15 ns of hold. Registers that miss by more than 1 ns get about 0.6 ns at
# the slow corner (dlygate4sd3_1), the others about 0.3 ns (dlygate4sd2_1).
# The scan input of each delayed register gets the same delay cell, so that
# shift hold from the register before it in its chain is kept.
set late_groups [dict create]
set worst_of [dict create]
foreach entry [register_paths -0.8 1] {
  lassign $entry data_name slack
  set data [get_pins [string map {[ \\[ ] \\]} $data_name]]
  set register [get_full_name [lindex [get_cells -of_objects $data] 0]]
  set escaped [string map {[ \\[ ] \\]} $register]
  set clock_pin [get_pins -quiet $escaped/CLK]
  set output [get_pins -quiet $escaped/Q]
  set scan_pin [get_pins -quiet $escaped/SCD]
  if {[llength $clock_pin] != 1 || [llength $output] != 1 || [llength $scan_pin] != 1} {
    puts "\[stage\] $register misses setup and has no single clock, output and scan pin, left"
    continue
  }
  set delay [expr {$slack < -1.0 ? 0.6 : 0.3}]
  set outgoing [get_property $output slack_max]
  set hold [get_property $data slack_min]
  if {$outgoing < $delay + 1.0 || $hold < 0.15} {
    puts [format "\[stage\] %s misses setup by %.3f ns, left on time: outgoing slack %.3f ns, hold %.3f ns" \
      $register $slack $outgoing $hold]
    continue
  }
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend late_groups $net [list $clock_pin $scan_pin $register]
  dict set worst_of $net [expr {min([value_or $worst_of $net 0.0], $slack)}]
}
set late_registers 0
set group 0
dict for {net members} $late_groups {
  incr group
  set cell [expr {[dict get $worst_of $net] < -1.0 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd2_1"}]
  insert_buffer -buffer_cell $cell -load_pins [lmap member $members {lindex $member 0}] \
    -buffer_name eco_late_clock_$group -net_name eco_late_clock_net_$group
  foreach member $members {
    incr late_registers
    lassign $member clock_pin scan_pin register
    insert_buffer -buffer_cell $cell -load_pins $scan_pin -buffer_name eco_late_scan_$late_registers \
      -net_name eco_late_scan_net_$late_registers
    puts "\[stage\] $register clocked late by $cell on $net"
  }
}
read_wires
report_session "$late_registers registers on [dict size $late_groups] leaf nets clocked late"

# Repair hold
repair_timing -hold -hold_margin 0.03
report_session "hold repaired"

# Delay the shift hold misses
# This session times mode func only. Reading mode shift beside it with
# read_sdc -mode stopped at the port delays that both modes set, so each
# register or clock gate input that misses hold in shift alone gets a delay
# cell of about 0.4 ns at the slow corner, where its setup in mode func can
# give that much (the link capture registers' clock gate, with scan_en on
# link_valid). A scan data input (SCD) is timed in shift alone, at a 50 ns
# period, and mode func reads no setup slack there.
set delayed 0
foreach {name slack} [dict get $before shift_hold] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin is_register_clock] || ![regexp {/(D|SCD|GATE)$} $name]} {
    puts "\[stage\] shift hold miss at $name ($slack ns) is not at a register's data or scan input or a clock gate's input, left to the timing below"
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < 1.0} {
    puts "\[stage\] shift hold miss at $name ($slack ns) left, its setup slack in mode func is $setup_slack ns"
    continue
  }
  incr delayed
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $pin -buffer_name eco_shift_hold_$delayed \
    -net_name eco_shift_hold_net_$delayed
  puts "\[stage\] shift hold miss at $name ($slack ns): delay cell eco_shift_hold_$delayed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_repaired.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/5_3_repaired.rpt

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
puts "\[stage\] $changed new and changed cells legalized among $held held ones"

# Take the wires off every net whose pins changed or moved
# The signal and clock nets that the detailed route's markers name lose
# their wires too, so that the router routes them anew among the routed
# wires: a short that the detailed route's passes left between two nets
# stays where it is while both keep their wires.
set marked {}
foreach name [marker_nets $reports/5_2_route_drc.rpt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend marked $name
  }
}
puts "\[stage\] [llength $marked] nets on the detailed route's markers routed anew[expr {[llength $marked] ? ": [join $marked {, }]" : ""}]"
set unrouted 0
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] || $name in $marked} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
}

# Route globally and mark no guide as congested
# The global router routes the nets without wires, in the tracks that the
# routed wires leave, and the detailed router keeps the wires it finds. An
# incremental global route started before the repair leaves the detailed
# router many times more markers. Guides in an overflowing cell come marked
# as congested, which stops the detailed router (DRT-0352), so they are
# written again unmarked and the congestion report names the cells.
global_route_layers routed
global_route -allow_congestion -congestion_report_file $reports/5_3_congestion.rpt
set unmarked [unmark_congested_guides]
puts "\[stage\] [llength $rerouted] changed nets, $unrouted of them lost their wires; global route done, $unmarked congested guides unmarked"
set last_label repair
lassign [route_detailed $last_label] markers antenna_nets

# Repair antennas by diodes, up to two rounds
# Every cell but the gap fill is held, so that only the diodes move, and
# repair_antennas routes the nets that get diodes globally, with the global
# route's layers. A round with jumpers as well sends the long nets across
# the banks again, where they short on Metal4 at the banks' edges, so diodes
# alone are used, as at the detailed route stage. On a
# routed layout -jumper_only finds the violations but inserts no jumper.
set round 0
while {$antenna_nets > 0 && $round < 2} {
  incr round
  remove_gap_fill
  hold_cells placed
  global_route_layers routed
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
  release_cells
  set last_label antennas$round
  lassign [route_detailed $last_label] markers antenna_nets
}

# Size up the gates that stay over the antenna ratio
# A diode protects a gate only where the router joins it to the gate's
# piece below the layer that breaks the ratio. At the banks' mouths the
# router can join them higher, so that a mouth buffer's input keeps its
# Metal2 ratio with several diodes on its net. The ratio
# falls as the gate area on the piece grows, so each such gate goes to the
# weakest cell of its function whose input has the area to bring its worst
# ratio under 90% of the limit, or else the strongest. Only the sized cells
# move, and only their nets are routed again.
proc gate_areas {} {
  set areas [dict create]
  set file [open $::env(SC_LEF)]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
      dict set areas $macro $pin [expr {[value_or [value_or $areas $macro {}] $pin 0.0] + $area}]
    }
  }
  close $file
  return $areas
}

proc antenna_pins {report} {
  set pins [dict create]
  set file [open $report]
  set pin ""
  set previous ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {Required ratio:\s+(\S+).*\(VIOLATED\)} $line -> required]} {
      if {![regexp {ratio:\s+(\S+)} $previous -> ratio]} {
        close $file
        error "unparsed antenna ratio before: $line"
      }
      set excess [expr {$ratio / $required}]
      if {$excess > [value_or $pins $pin 0.0]} {
        dict set pins $pin $excess
      }
    }
    set previous $line
  }
  close $file
  return $pins
}

set sizing_round 0
set areas [gate_areas]
while {$antenna_nets > 0 && $sizing_round < 2} {
  incr sizing_round
  remove_gap_fill
  note_layout
  set sized_gates 0
  dict for {pin excess} [antenna_pins $reports/5_3_antenna_$last_label.rpt] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "unparsed antenna pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no cell $inst_name for antenna pin $pin"
    }
    set master [[$inst getMaster] getName]
    set area [value_or [value_or $areas $master {}] $pin_name 0.0]
    if {$area <= 0.0 || ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family drive]} {
      puts "\[stage\] $pin stays over the antenna ratio ([format %.2f $excess] times the limit), $master has no gate area or no stronger cell"
      continue
    }
    set choice ""
    foreach stronger {2 4 8 16} {
      set name ${family}_$stronger
      if {$stronger <= $drive || [[ord::get_db] findMaster $name] eq "NULL"} {
        continue
      }
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {!$allowed} {
        continue
      }
      set choice $name
      if {[value_or [value_or $areas $name {}] $pin_name 0.0] >= $area * $excess / 0.9} {
        break
      }
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$choice eq "" || $sta_inst eq "NULL" || $sta_inst eq "" || [catch {replace_cell $sta_inst $choice} message]} {
      puts "\[stage\] $pin stays over the antenna ratio ([format %.2f $excess] times the limit), $master kept"
      continue
    }
    incr sized_gates
    puts [format "\[stage\] %s over the antenna ratio (%.2f times the limit): %s to %s, gate area %.3f to %.3f um2" \
      $pin $excess $master $choice $area [value_or [value_or $areas $choice {}] $pin_name 0.0]]
  }
  if {$sized_gates == 0} {
    break
  }
  global_connect
  set held [hold_cells unchanged]
  if {[catch {detailed_placement} message]} {
    puts "\[stage\] legalization failed at the default reach ($message), trying 2,000 sites and 300 rows"
    detailed_placement -max_displacement {2000 300}
  }
  release_cells
  set resized_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      incr resized_nets
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route_layers routed
  global_route -allow_congestion -congestion_report_file $reports/5_3_congestion_sizing$sizing_round.rpt
  set unmarked [unmark_congested_guides]
  puts "\[stage\] sizing$sizing_round: $sized_gates gates sized up, $resized_nets nets routed again, $unmarked congested guides unmarked"
  set last_label sizing$sizing_round
  lassign [route_detailed $last_label] markers antenna_nets
}
save_stage 5_3_eco

# Time the ECO's layout
extract 5_3_eco
set after [time_corners 5_3_eco "ECO"]
dict set after markers $markers
dict set after antennas $antenna_nets
if {[dict get $after open] == 0 && [catch {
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

# Keep the ECO's layout where it is no worse than the detailed route's
# Otherwise the detailed route's layout and parasitics go on as 5_3_eco.
# Setup may read up to 10 ps worse where the ECO mends another figure,
# because rerouting the wires beside the changed nets moves the setup
# figure by a few ps either way with no change on the worst paths. A hold,
# limit or antenna miss fails sign-off at any size, so those figures may
# not grow at all.
set setup_tolerance 0.010
set worse {}
set mended {}
foreach {key sense text} {open less "open nets" markers less "router markers" antennas less "nets over the antenna ratio"
    electrical less "slew, capacitance and fanout violations" setup more "setup WNS" hold more "hold WNS"} {
  set old [dict get $before $key]
  set new [dict get $after $key]
  if {($sense eq "less" && $new > $old) || ($sense eq "more" && $new < $old)} {
    lappend worse "$text $old to $new"
  } elseif {$key ne "setup" && (($sense eq "less" && $new < $old) || ($sense eq "more" && $new > $old))} {
    lappend mended "$text $old to $new"
  }
}
if {[llength $worse] == 1 && [string match "setup WNS *" [lindex $worse 0]] && [llength $mended] > 0
    && [dict get $after setup] >= [dict get $before setup] - $setup_tolerance} {
  puts "\[stage\] the ECO mends [join $mended {, }]; its [lindex $worse 0] is within $setup_tolerance ns"
  set worse {}
}

# Keep the ECO's layout where it alone is clean
# A layout with no open net, router marker, net over the antenna ratio,
# pin over a limit or hold miss is kept over one that has any of these,
# whatever the setup figures, since each of those misses fails sign-off at
# any size and setup is judged on its own figure.
proc clean_layout {figures} {
  foreach key {open markers antennas electrical} {
    if {[dict get $figures $key] > 0} {
      return 0
    }
  }
  return [expr {[dict get $figures hold] >= 0.0}]
}
if {[llength $worse] > 0 && [clean_layout $after] && ![clean_layout $before]} {
  puts "\[stage\] the ECO's layout is clean and the detailed route's is not; kept with [join $worse {, }]"
  set worse {}
}
set kept after
if {[llength $worse] > 0} {
  set kept before
  puts "\[stage\] the ECO's layout is not kept: [join $worse {, }]"
  file rename -force [file join $::env(BUILD_DIR) 5_3_eco.odb] [file join $::env(BUILD_DIR) 5_3_eco_rejected.odb]
  file copy -force [file join $::env(BUILD_DIR) 5_2_detail_route.odb] [file join $::env(BUILD_DIR) 5_3_eco.odb]
  foreach corner {slow typ fast} {
    file copy -force [file join $::env(BUILD_DIR) 5_2_detail_route_$corner.spef] [file join $::env(BUILD_DIR) 5_3_eco_$corner.spef]
  }

  # Date the copies now
  # file copy keeps the source's time, which make would take for a stale
  # 5_3_eco.odb and run the stage again.
  foreach file [glob [file join $::env(BUILD_DIR) 5_3_eco.odb] [file join $::env(BUILD_DIR) 5_3_eco_*.spef]] {
    file mtime $file [clock seconds]
  }
}

# Report what is left
set result [set $kept]
set left {}
foreach {key text} {open "open nets" electrical "slew, capacitance and fanout violations" markers "router markers"
    antennas "nets over the antenna ratio"} {
  if {[dict get $result $key] > 0} {
    lappend left "[dict get $result $key] $text"
  }
}
foreach {key text} {setup "setup WNS" hold "hold WNS"} {
  if {[dict get $result $key] < 0.0} {
    lappend left "$text [dict get $result $key] ns"
  }
}
if {[llength $left] > 0} {
  puts "\[stage\] 5_3_eco is not clean: [join $left {, }] (reports/5_3_timing_*)"
} else {
  puts "\[stage\] 5_3_eco is clean"
}
