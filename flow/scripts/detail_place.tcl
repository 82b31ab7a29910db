# Fireworm core repair and detailed placement

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 3_1_global_place
read_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalize, with a wider search where the fences are tight
# With the frozen outline a call at the default reach of 500 sites and 100
# rows can stop on a pair channel's cell (DPL-0017).
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "\[stage\] legalization failed at the default reach ($message), trying 2,000 sites and 300 rows"
    detailed_placement -max_displacement {2000 300}
  }
}

# Add the spare groups and the broadcast buffers
source [file join $::env(PROJECT_ROOT) flow scripts spares.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts mouths.tcl]
estimate_parasitics -placement

# Buffer the inputs at their pins
# Unbuffered, rst_n loads its pad with 481 fF and test_mode with 224 fF,
# past the pad's output slew. The buffers start on the pins, outside the
# rows, so they are moved just inside the core, where those at the west
# edge join the west strip's fence.
set existing {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend existing [$inst getName]
}
set existing [lsort $existing]
buffer_ports -inputs

# Buffer the two outputs that logic drives directly
# out_clk leaves its clock mux and ring_dout its shift register's last
# stage, which feeds the held copy too, and sign-off's port_buffers check
# wants a buffer or pad at every port.
foreach port {out_clk ring_dout} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $port] -load_pins [get_ports $port] \
    -location [list $x $y] -buffer_name output_$port
}
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact -sorted $existing [$inst getName]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
}

# Repair slew, capacitance and fanout, then legalize
# test_mode is set free for this repair. Under its case analysis scan_en is
# a constant, and repair_design would leave its 4,300 loads on one driver.
# The repair runs twice, because the first pass splits the wide BIST nets
# into branches that still span the column and doesn't check them again
# (2.9 ns of slew at the banks' A_BIST_ADDR).
unset_case_analysis [get_ports test_mode]
repair_design -match_cell_footprint
estimate_parasitics -placement
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports test_mode]
global_connect
join_groups
legalize
puts "\[stage\] design repaired and legalized"

# Repair setup at the slow corner, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
global_connect
join_groups
legalize
estimate_parasitics -placement
puts [format "\[stage\] setup repaired, WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Remove the chains of rebuffer cells that the repair strung
source [file join $::env(PROJECT_ROOT) flow scripts chains.tcl]
remove_rebuffer_chains

# Repair the slew that the removed chains leave, then setup by sizing
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_buffering
global_connect
join_groups
legalize
check_placement -verbose
puts "\[stage\] setup repaired by sizing and legalized"

# Hold the spare groups where they stand
# Legalized again after the trees, the groups are pulled apart, so their
# cells are made firm here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [string match tie_spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Stop on any cell or SRAM supply pin left off the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every supply pin"
  }
}

save_stage 3_2_detail_place

# Report timing at the slow corner
# Setup is worst at the slow corner, so the worst slack over both corners is
# the slow corner's.
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
estimate_parasitics -placement
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts [format "\[stage\] setup WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [expr {min(0.0, $worst)}]] [sta::time_sta_ui $total]]
report_worst_slack -max > $reports/3_2_timing.rpt
report_tns >> $reports/3_2_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/3_2_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 3 >> $reports/3_2_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_2_timing.rpt
report_design_area >> $reports/3_2_timing.rpt
puts "\[stage\] wrote reports/3_2_timing.rpt"

# Report the areas, the pad registers and the channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set cells 0.0
  set through 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set linked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ([$other_inst getGroup] eq $group || [[$other_inst getMaster] isBlock])} {
          set linked 1
        }
      }
    }
    if {!$linked && ![string match decap_grid_* [$inst getName]]} {
      incr through
    }
  }
  set rows [row_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  puts [format "\[stage\] area %-6s %7.0f um2 of cells in %7.0f um2 of rows, %5.1f%%, %d cells on nets of other areas only" \
    [$group getName] $cells $rows [expr {100.0 * $cells / $rows}] $through]
}
set worst [dict create link 0.0 out 0.0]
dict for {inst bterm} [pad_registers] {
  set cell [$inst getBBox]
  set pin [$bterm getBBox]
  set distance [expr {(abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) +
    abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax])) / (2.0 * $dbu)}]
  set side [lindex [split [$bterm getName] _] 0]
  dict set worst $side [expr {max([dict get $worst $side], $distance)}]
}
puts [format "\[stage\] link capture registers at most %.1f um from their pins, output registers at most %.1f um" \
  [dict get $worst link] [dict get $worst out]]
