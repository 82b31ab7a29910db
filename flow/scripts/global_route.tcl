# Fireworm core global route

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 4_4_shift_hold
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed estimate with wires fitted to sign-off's extraction
# The platform's layer values (setRC.tcl) make the routed estimate light.
# They give Metal5 0.086 fF/um against 0.186 extracted and Metal2 2.5
# ohm/um against 0.44, and nets above 50 fF are extracted at 1.29 times the
# estimate (median), so slew and capacitance violations at sign-off do not
# show on the estimate. The fitted values (scripts/fit_layer_rc.py) take
# that ratio to 1.09 at the median and 1.34 at the 90th percentile.
proc apply_layer_rc {} {
  set path [file join $::env(PROJECT_ROOT) flow fireworm_core layer_rc.tcl]
  set file [open $path]
  set text [read $file]
  close $file
  set applied {}
  foreach line [split $text \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^set_layer_rc -corner (\S+) } $line -> corner]} {
      error "$path: line does not parse: $line"
    }
    if {$corner in $::env(CORNERS)} {
      eval $line
      dict incr applied $corner
    }
  }
  foreach corner $::env(CORNERS) {
    if {![dict exists $applied $corner]} {
      error "$path has no layer values for the $corner corner"
    }
  }
  puts "\[stage\] fitted layer values applied: $applied"
}
apply_layer_rc

# Route signals on Metal2 to Metal5
# With Metal5 as its top layer the router takes a macro as blocking Metal5
# too, although the SRAMs obstruct only Metal1 to Metal4, and nothing could
# cross the bank column. The router therefore gets TopMetal1 with no
# capacity, which opens Metal5 over the banks and keeps every signal off
# TopMetal1. Metal2 and Metal3 are held back most, as the pin layers, but
# holding back 0.65 of Metal2 and 0.5 of Metal3 leaves the strips too few
# tracks from north to south once the trees are in.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock $::env(MIN_ROUTING_LAYER)-TopMetal1
foreach {layer adjustment} {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 1.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
source [file join $::env(PROJECT_ROOT) flow scripts out_window.tcl]

# Route on with overflow, which the congestion report places
# The first pass is taken to a layout however congested, so that every
# later check can run on it. The overflow is reported, and the detailed
# router shows where it could not resolve it.
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose -allow_congestion
puts "\[stage\] global route done"

# Report the routed estimate
proc report_estimate {label} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "\[stage\] %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (worst of both corners)" $label \
    [sta::time_sta_ui [expr {min(0.0, $setup)}]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [expr {min(0.0, $hold)}]]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [sta::redirect_string_end]
  set count [regexp -all -line {\(VIOLATED\)$} $violators]
  puts "\[stage\] $label: $count slew, capacitance and fanout violations"
  return $count
}

proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "\[stage\] legalization failed at the default reach ($message), trying 2,000 sites and 300 rows"
    detailed_placement -max_displacement {2000 300}
  }
}

# Split the loads of a net over the fanout limit
# It runs inside an incremental route, so that the router knows the new
# net. Called before it, the legalization's moves make the router look up a
# net it does not hold, and the stage crashes (signal 11 in
# GlobalRouter::addDirtyNet).
# repair_design counts a scan input under scan_en's case analysis as no
# load, so a capture register with eight FIFO entries and its chain's next
# register keeps a fanout of 9. The loads other than the nearest move behind
# one buffer at their mean place.
set fanout_splits 0
proc split_fanout {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set split 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)/\S+\s+\d+\s+\d+\s+\(VIOLATED\)$} $text] {
    set name [lindex [split [string trim $line] " "] 0]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for the fanout violation at $name"
    }
    set driver [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm ne $driver} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
      }
    }
    set loads [lrange [lsort -real -index 0 $loads] 1 end]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set name fanout_split_[incr ::fanout_splits]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect [$driver getNet]
    [$buffer findITerm X] connect $net
    incr split
  }
  puts "\[stage\] split the loads of $split nets over the fanout limit"
}

# Buffer the one-size gates that drive long nets on failing paths
# The kit makes xor2, xnor2, nand3, o21ai and a few others in one size
# only, and the timing repair does not rebuffer, so such a gate keeps a
# long net however late its path (xnor2_1 and xor2_1 in weight lane 1's
# multiplier). Each gets a buf_4 beside it that takes all of its loads, and
# the timing repair may size the buffer.
set weak_buffers 0
proc buffer_weak_drivers {slew_limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(xor2|xnor2|nand3|nand3b|nand4|o21ai|a22oi|a221oi|mux4)_1$} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= 0.0 || [get_property $pin slew_max] < $slew_limit} {
        continue
      }
      lassign [$inst getLocation] x y
      set name weak_drive_[incr ::weak_buffers]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
      incr count
    }
  }
  puts "\[stage\] buffered $count one-size gates with slews over $slew_limit ns on failing paths"
}

# Strengthen the drivers of the SRAMs' inputs
# The SRAMs allow 0.595 ns of slew at an input, and the fitted routed
# estimate reads the slew at those inputs up to 1.42 times less than
# sign-off, because their wires reach pins inside the pin band, where the
# router detours. A buffer or inverter that drives an input over the target
# slew goes to size 8, a one-size gate or a register gets a buf_8 beside
# it, so that the extracted slew stays under the limit.
if {![info exists ::env(MACRO_INPUT_SLEW)]} {
  set ::env(MACRO_INPUT_SLEW) 0.40
}
proc strengthen_macro_inputs {target} {
  set block [ord::get_db_block]
  set done [dict create]
  set sized 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1 || [get_property $pin slew_max] < $target || [dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] && $drive < 8} {
        replace_cell [get_cells [string map {\[ \\\[ \] \\\]} [$source getName]]] sg13g2_${kind}_8
        incr sized
        continue
      }
      lassign [$source getLocation] x y
      set name macro_input_[incr ::macro_input_buffers]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
      incr buffered
    }
  }
  puts "\[stage\] SRAM inputs over $target ns: $sized drivers sized to 8, $buffered drivers buffered"
}
set macro_input_buffers 0

report_estimate "global route"
lassign [out_window_worst] out_setup out_hold
puts [format "\[stage\] global route: output bus, each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
  $out_setup $out_hold]
keep_repair_off_outputs
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_1_timing_before_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_timing_before_repair.rpt

# Repair slew, capacitance and fanout on the routed estimate
# Buffers are put on the routed wires, so a net that detours round the
# banks is repaired along its detour. Each new cell then joins the area it
# stands in, by the rules of the placement stage, and is legalized there.
# The changed nets are routed again, and a second round repairs what the
# moves left. test_mode is set free, as in the earlier repairs.
# The rounds keep to Liberty's limit. Aimed at 40% of it, they cost setup
# heavily through the moves into the areas, and aimed so in the repair after
# the trees they leave the first route far more congested.
# The repairs aim inside the slew and capacitance limits by a margin in
# percent, because the extraction reads the wires of nets above 50 fF
# heavier than the estimate and those of nets under 20 fF lighter.
if {![info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(GRT_SLEW_MARGIN) $::env(GRT_REPAIR_MARGIN)
}
set repair_margins [list -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_REPAIR_MARGIN)]
foreach round {1 2} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$repair_margins
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental -allow_congestion
  global_connect
  join_groups
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repair$round.rpt
  report_estimate "design repaired, round $round"
  report_checks -path_delay max -group_path_count 10 -format end > $reports/5_1_design_repaired$round.rpt
}

# Repair setup, then hold, on the routed estimate
# Setup is repaired with buffering too, its new buffers held to 2% of the
# cells, because sizing alone leaves far more negative slack.
# The rebuffering move strings chains of single-fanout buf_1 cells on the
# CORDIC stages, and removing them crashes the stage inside or outside an
# incremental route (signal 11 in GlobalRouter::removeNet). The repair's
# moves therefore leave rebuffering out, and buffers come only from
# splitting the loads of a net.
global_route -start_incremental -allow_congestion
if {![info exists ::env(WEAK_DRIVE_SLEW)]} {
  set ::env(WEAK_DRIVE_SLEW) 0.5
}
if {$::env(WEAK_DRIVE_SLEW) > 0} {
  buffer_weak_drivers $::env(WEAK_DRIVE_SLEW)
}
strengthen_macro_inputs $::env(MACRO_INPUT_SLEW)
global_connect
join_groups
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_weak.rpt
report_estimate "weak drivers buffered"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -max_buffer_percent 2 \
  -sequence "unbuffer,sizeup,swap,split"
repair_timing -hold -hold_margin 0.03
global_route -start_incremental -allow_congestion
global_connect
join_groups
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_timing.rpt
report_estimate "timing repaired"
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_1_timing_repaired.rpt

# Repair the slew that the timing repair and the moves left
# Each round's moves into the areas lengthen a few wires again, so the
# rounds go on until none is left, four at most.
set violations -1
for {set round 1} {$round <= 4 && $violations != 0} {incr round} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$repair_margins
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental -allow_congestion
  split_fanout
  global_connect
  join_groups
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_final.rpt
  set violations [report_estimate "design repaired again, round $round"]
}

# Repair hold once more, after the last moves
# The hold repair above runs before its cells are legalized and routed
# again, and the electrical rounds after it move cells too, which can leave
# hold failing with no repair to follow (u_estimator.res_wdata_q[0]/SCD). The
# electrical rounds above then run once more on what the hold cells move.
repair_timing -hold -hold_margin 0.03
global_route -start_incremental -allow_congestion
global_connect
join_groups
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_hold.rpt
set violations [report_estimate "hold repaired again"]
if {$violations != 0} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$repair_margins
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental -allow_congestion
  global_connect
  join_groups
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_hold_repaired.rpt
  set violations [report_estimate "design repaired after the hold cells"]
}

lassign [out_window_worst] out_setup out_hold
puts [format "\[stage\] repaired: output bus, each corner alone: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
  $out_setup $out_hold]
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_1_timing.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/5_1_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $reports/5_1_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_timing.rpt

# Antennas are repaired on the routed layout, not here
# Jumpers and diodes placed at this point reroute nets after their slew
# repair, which brings back setup, slew and capacitance violations, and a
# slew repair after them stops with EST-0104 (inconsistent parasitics
# state).

# Fill the gaps with decap, then with filler cells
# Decap takes every gap it fits, and filler cells take the rest, in one
# call, because a call with decap cells alone stops at a gap that they can't
# fill exactly (DPL-0002).
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every supply pin"
  }
}
puts "\[stage\] decap and filler cells placed"

# Stop on any slew, capacitance or fanout violation left
# The detailed router starts only from a repaired route.
if {$violations > 0} {
  save_stage 5_1_global_route_rejected
  error "$violations slew, capacitance and fanout violations remain on the routed estimate (reports/5_1_timing.rpt)"
}
save_stage 5_1_global_route
