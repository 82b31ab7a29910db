# Fireworm core timing of an extracted layout, one mode and corner a session

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "time one corner a session, not $corner"
}
set mode $::env(MODE)
set label $::env(TIMING_LABEL)
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)_$corner.spef
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc find_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "\[stage\] %s, %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $mode $corner \
  [sta::time_sta_ui [expr {min(0.0, $setup)}]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [expr {min(0.0, $hold)}]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Count slew, capacitance and fanout violations
# Sign-off reads the netlist without the antenna diodes, so a diode's own
# pin and a diode as a load are not counted. The count with them is
# reported too. Each pin near its limit is listed for the ECO's repair.
source [file join $::env(PROJECT_ROOT) flow scripts limits.tcl]
set counts [dict create slew 0 capacitance 0 fanout 0]
set with_diodes 0
foreach row [limit_rows] {
  lassign $row section pin limit value slack
  set iterm [find_iterm $pin]
  if {[[$iterm getInst] getMaster] eq $diode} {
    if {$slack < 0.0} {
      incr with_diodes
    }
    continue
  }
  if {$section eq "fanout"} {
    incr with_diodes
    set net [$iterm getNet]
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[$other getInst] getMaster] ne $diode} {
        incr loads
      }
    }
    if {$loads <= $limit} {
      continue
    }
    dict incr counts $section
    puts "\[electrical\] $section $pin"
    continue
  }
  puts [format "\[near\] %s %s %.6f %.6f" $section $pin $value $limit]
  if {$slack < 0.0} {
    incr with_diodes
    dict incr counts $section
    puts "\[electrical\] $section $pin"
  }
}

# Count open nets
# A net with loads that the extraction did not reach from its driver, in
# whole or in part, is open. Spare cells' outputs drive no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> unannotated partial]} {
  error "unparsed parasitic annotation report"
}
set open $partial
set unannotated_list [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*)Found \d+ partially} $text] 1]
foreach pin [regexp -all -inline {\S+} $unannotated_list] {
  set net [[find_iterm $pin] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts [format "\[stage\] %s, %s %s: %d slew, %d capacitance and %d fanout violations (%d with the diodes), %d open nets" \
  $label $mode $corner [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] $with_diodes $open]
puts [format "\[result\] %d %d %d %d %.3f %.3f" [dict get $counts slew] [dict get $counts capacitance] \
  [dict get $counts fanout] $open [sta::time_sta_ui [expr {min(0.0, $setup)}]] [sta::time_sta_ui [expr {min(0.0, $hold)}]]]

# List the hold misses
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  puts [format "\[hold\] %s %.3f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}

# Report the worst paths
set report [file join $::env(BUILD_DIR) reports $::env(TIMING_REPORT)_${mode}_$corner.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set file [open $report a]
puts -nonewline $file $text
close $file
