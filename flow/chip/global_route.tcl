# Fireworm chip antenna diodes and global route

source [file join $::env(PROJECT_ROOT) flow chip load.tcl]
read_liberty $::env(CHIP_IO_LIB)
read_liberty $::env(CHIP_CELL_LIB)
open_chip_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block findInst u_core]
set reports [file join $::env(CHIP_DIR) reports]
file mkdir $reports

# Delay the listed core inputs at the core's pin
# Flat timing at the fast corner holds ring_cs_n short into the core's ring
# register, where the core's timing model shows margin, and one delay cell
# can leave it short. A pin listed twice gets two cells in a row. The ring
# runs at 100 ns, so the delay costs no setup margin worth counting.
set delayed [dict create]
set delayed_nets {}
foreach pin $::env(CHIP_HOLD_DELAY_PINS) {
  set iterm [$core findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "the core has no input $pin to delay"
  }
  dict incr delayed $pin
  lappend delayed_nets [$iterm getNet]
  set count [dict get $delayed $pin]
  lassign [diode_spot $iterm] x y
  insert_buffer -buffer_cell $::env(CHIP_HOLD_DELAY_CELL) -load_pins [get_pins u_core/$pin] \
    -location [list [micron $x] [micron $y]] -buffer_name hold_${pin}_$count -net_name ${pin}_delayed_$count
}
puts "\[stage\] delayed [dict size $delayed] core inputs by [llength $::env(CHIP_HOLD_DELAY_PINS)] cells of $::env(CHIP_HOLD_DELAY_CELL)"

# Drive the listed core outputs to their pads from a buffer at the core's pin
# The core's output bus ends in delay cells that set its window, and the
# core's constraints give each output 0.1 pF of load. The chip's wire of
# about 300 um to the pad and the pad's input come to about 174 fF, and the
# slow edge that this load gives makes the pad late enough for the bus to
# miss its setup budget. A buffer of the cell that drives out_clk in the
# core keeps the core's load to a short wire and a buffer's input, and
# gives the data pads the same input slew as the out_clk pad, which the
# core's budgets assume.
set buffered [dict create]
set buffered_nets {}
foreach pin $::env(CHIP_OUTPUT_BUFFER_PINS) {
  set iterm [$core findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "the core has no output $pin to buffer"
  }
  if {[dict exists $buffered $pin]} {
    error "core output $pin is listed twice for a buffer"
  }
  set net [$iterm getNet]
  set pad ""
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isPad]} {
      set pad $other
    }
  }
  if {$pad eq ""} {
    error "core output $pin reaches no pad"
  }
  set name [regsub -all {[][]} $pin _]
  lassign [diode_spot $iterm] x y
  insert_buffer -buffer_cell $::env(CHIP_OUTPUT_BUFFER_CELL) \
    -load_pins [get_pins [[$pad getInst] getName]/[[$pad getMTerm] getName]] \
    -location [list [micron $x] [micron $y]] -buffer_name drive_$name -net_name ${name}_driven
  # insert_buffer may add a number to the names, so the buffer is found
  # as the driver of the pad's new net
  set driver ""
  foreach other [[$pad getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $::env(CHIP_OUTPUT_BUFFER_CELL)} {
    error "no buffer drives the pad of core output $pin"
  }
  dict set buffered $pin $driver
  lappend buffered_nets $net
}
puts "\[stage\] drove [dict size $buffered] core outputs to their pads by cells of $::env(CHIP_OUTPUT_BUFFER_CELL)"

# Put an antenna diode beside each core input and each output pad's input
# The core's abstract carries no antenna figures, so check_antennas cannot
# see a long chip wire on a gate inside the core or on an output pad's gate.
set diode_master [$db findMaster $::env(CHIP_DIODE_CELL)]
set pad_nets {}
foreach iterm [$core getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin $iterm
  if {![$iterm isInputSignal]} {
    # A buffered output's diode goes beside the pad, on the buffer's net
    set pin_name [[$iterm getMTerm] getName]
    if {[dict exists $buffered $pin_name]} {
      set net [[[dict get $buffered $pin_name] findITerm X] getNet]
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isPad]} {
        set pin $other
      }
    }
  }
  lappend pad_nets $net
  set diode [odb::dbInst_create $block $diode_master "antenna_[regsub -all {[][]} [[$iterm getMTerm] getName] _]"]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[diode_spot $pin]
  $diode setPlacementStatus PLACED
}
# A delay cell's input gets a diode too: the wire from the pad to the cell
# beside the core's pin is as long as the one it replaced, and it ends on
# the delay cell's small gate (ring_din's read 220 against 200 on Metal3).
foreach net $delayed_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $::env(CHIP_HOLD_DELAY_CELL)} {
      continue
    }
    lappend pad_nets $net
    set diode [odb::dbInst_create $block $diode_master "antenna_[$inst getName]"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[diode_spot $iterm]
    $diode setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "\[stage\] placed [llength $pad_nets] antenna diodes"

# Report how far each diode stands from its pin
set far 0.0
foreach net $pad_nets {
  set diode ""
  set target ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(CHIP_DIODE_CELL)} {
      set diode $iterm
    } elseif {[$iterm isInputSignal] && ($inst eq $core || [[$inst getMaster] isPad]
        || [[$inst getMaster] getName] eq $::env(CHIP_HOLD_DELAY_CELL))} {
      set target $iterm
    }
  }
  set from [$diode getBBox]
  set to [$target getBBox]
  set distance [expr {abs([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2.0 \
    + abs([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2.0}]
  set far [expr {max($far, [micron $distance])}]
}
puts [format "\[stage\] the farthest diode stands %.1f um from its gate pin" $far]

# Stop on a diode whose rails miss the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every supply pin"
  }
}

# Route the pad-to-core nets
# The nets from the chip's terminals to the pads' bond pad edge have no
# wire, because the terminal lies on the pad's pin.
set_routing_layers -signal $::env(CHIP_MIN_ROUTING_LAYER)-$::env(CHIP_MAX_ROUTING_LAYER)
sta::redirect_string_begin
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
set output [sta::redirect_string_end]
puts -nonewline $output
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+(\d+) / +(\d+) / +(\d+)} $output -> horizontal vertical overflow]} {
  error "no overflow in the global router's congestion report"
}
regexp {Routed nets: (\d+)} $output -> routed
puts "\[stage\] global route of $routed nets, overflow $overflow (most $horizontal across, $vertical up and down)"

# Report each pad-to-core net's length and load
# The core has no timing view yet, so its pins count as no load and only
# the pads' side of each net is checked.
set lengths [file join $reports wire_length.csv]
report_wire_length -net [get_nets [lmap net [concat $pad_nets $delayed_nets $buffered_nets] {$net getName}]] \
  -global_route -verbose -file $lengths
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -global_routing
set file [open $lengths]
set report [open [file join $reports pad_nets.rpt] w]
puts $report "net                 wire_um  vias  metal2_um  metal3_um  metal4_um  metal5_um  wire_cap_ff"
set total 0.0
set longest ""
while {[gets $file line] >= 0} {
  if {![regexp {^grt: (\S+) (\S+) \S+ (\S+) \S+ (\S+) (\S+) (\S+) (\S+)} $line -> name length vias metal2 metal3 metal4 metal5]} {
    continue
  }
  set cap [expr {1e15 * [sta::Net_wire_capacitance [get_nets $name] [sta::cmd_scene] max]}]
  puts $report [format "%-18s %8.1f %5d %10.1f %10.1f %10.1f %10.1f %12.1f" $name $length $vias $metal2 $metal3 $metal4 $metal5 $cap]
  set total [expr {$total + $length}]
  if {$longest eq "" || $length > [lindex $longest 1]} {
    set longest [list $name $length $cap]
  }
}
close $file
close $report
puts [format "\[stage\] pad-to-core nets %.0f um in all, the longest %s at %.0f um and %.0f fF of wire" \
  $total {*}$longest]
report_check_types -max_slew -max_capacitance -violators > [file join $reports pad_checks.rpt]
puts "\[stage\] [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on the pads' side"

save_chip_stage 3_global_route

# Write the DEF for the GDS of the floorplan
write_def [file join $::env(CHIP_DIR) 3_global_route.def]
