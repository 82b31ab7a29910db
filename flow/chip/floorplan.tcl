# Fireworm chip floorplan

source [file join $::env(PROJECT_ROOT) flow chip load.tcl]
source [file join $::env(PROJECT_ROOT) flow chip geometry.tcl]

# Read the kit's views, the core's abstract and the chip netlist
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef $::env(CHIP_IO_LEF)
read_lef $::env(CHIP_CORE_LEF)
read_verilog $::env(CHIP_NETLIST_FILE)
link_design fireworm_chip

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block findInst u_core]
set core_master [$core getMaster]
set core_width [micron [$core_master getWidth]]
set core_height [micron [$core_master getHeight]]
set pad_depth [micron [[$db findMaster sg13g2_IOPadIn] getHeight]]
set edge $::env(CHIP_EDGE_OFFSET)
puts [format "\[stage\] core abstract %.2f x %.2f um, pad depth %.2f um" $core_width $core_height $pad_depth]

# Size the die
lassign [chip_die_size $core_width $core_height $pad_depth] die_width die_height
set ring_depth [expr {$edge + $pad_depth}]
puts [format "\[stage\] die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# Lay the rows inside the core ring
set inset [expr {$ring_depth + $::env(CHIP_CORE_AREA_INSET)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Report a fault and go on, so that one run shows every fault
set faults 0
proc fault {check message} {
  incr ::faults
  puts "FAIL  $check: $message"
}

# Read the pad table
set rows {}
foreach row [read_pad_table $::env(CHIP_PAD_TABLE)] {
  if {[lindex $row 0] eq "bad"} {
    fault table "cannot read '[lindex $row 1]'"
  } else {
    lappend rows $row
  }
}

# Check that the table holds every pad of the netlist once
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    dict set pads [$inst getName] $inst
  }
}
set listed {}
foreach row $rows {
  lassign $row side name offset
  if {![dict exists $pads $name]} {
    fault table "$name is not a pad of the netlist"
  } elseif {[dict exists $listed $name]} {
    fault table "$name is listed twice"
  }
  dict set listed $name $side
}
dict for {name inst} $pads {
  if {![dict exists $listed $name]} {
    fault table "$name has no place"
  }
}

# Check the order and the gaps along each edge
# A supply pad keeps an I/O filler of at least the set gap to each
# neighbour, because some of the kit's supply pads break its rules where
# they abut another pad.
set row_start $ring_depth
set placement {}
proc is_supply {inst} {
  return [expr {[[$inst getMaster] getType] eq "PAD_POWER"}]
}
foreach side {west east north south} {
  if {$side eq "west" || $side eq "east"} {
    set row_end [expr {$die_height - $ring_depth}]
  } else {
    set row_end [expr {$die_width - $ring_depth}]
  }
  set previous ""
  set previous_end $row_start
  set previous_offset -1e12
  foreach row $rows {
    lassign $row row_side name offset
    if {$row_side ne $side || ![dict exists $pads $name]} {
      continue
    }
    if {$offset <= $previous_offset} {
      fault order "$name is listed after $previous but stands before it on the $side edge"
    }
    set previous_offset $offset
    set inst [dict get $pads $name]
    set width [micron [[$inst getMaster] getWidth]]
    set start [expr {[pad_centre $side $offset $die_width $die_height] - $width / 2.0}]
    set space [expr {$start - $previous_end}]
    if {$space < 0} {
      fault order "$name overlaps [expr {$previous eq {} ? {the corner} : $previous}] on the $side edge"
    } elseif {$previous ne "" && $space < $::env(CHIP_SUPPLY_PAD_GAP) - 1e-6
        && ([is_supply $inst] || [is_supply [dict get $pads $previous]])} {
      fault gap "$name and $previous leave $space um beside a supply pad on the $side edge"
    }
    dict set placement $name [list $side $start]
    set previous $name
    set previous_end [expr {$start + $width}]
  }
  if {$previous_end > $row_end} {
    fault order "$previous runs into the corner on the $side edge"
  }
}
if {$faults > 0} {
  error "the pad table has $faults faults"
}
puts "\[stage\] pad table places all [dict size $pads] pads in order, with fillers beside every supply pad"

# Name the supply nets of the pads, the ring and the core
# The rules must stand before the ring is joined by abutment, which otherwise
# makes nets of its own for the pads' supply pins.
foreach {net pattern kind} {
  VDD {^vdd$} -power VSS {^vss$} -ground IOVDD {^iovdd$} -power IOVSS {^iovss$} -ground
  VDD {^VDD$} -power VSS {^VSS$} -ground
} {
  add_global_connection -net $net -pin_pattern $pattern $kind
}

# Place the pads, corners and fillers
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $edge
dict for {name place} $placement {
  lassign $place side start
  place_pad -row IO_[string toupper $side] -location $start $name
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$::env(CHIP_IO_FILLERS)
}
connect_by_abutment
global_connect
remove_io_rows

# Put the chip's terminals on the pads' bond pad edge
# No Liberty is read in this stage, so that the pads' supply pins are found
# as pins.
place_io_terminals u_pad_*/pad
place_io_terminals {u_pad_*_vdd*/vdd u_pad_*_vss*/vss u_pad_*_iovdd/iovdd u_pad_*_iovss/iovss}
puts "\[stage\] placed [dict size $placement] pads, 4 corners and the I/O fillers"

# Move the signal terminals down to the pad pin's Metal5 shape
# Signals stay on Metal1 to Metal5, and the pad pin has the same
# rectangle on every layer from Metal2 up.
set metal5 [[$db getTech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      odb::dbBox_create $pin $metal5 {*}$rect
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
puts "\[stage\] moved $moved signal terminals to Metal5"

# Place the core by query
# It is centred in the ring with its origin on the cells' track grid, and in
# R0, where its pins face their pads.
lassign [chip_core_origin $die_width $die_height $core_width $core_height $pad_depth] core_x core_y
place_inst -name u_core -location [list $core_x $core_y] -orientation R0 -status FIRM
cut_rows -halo_width_x 10 -halo_width_y 3.78
puts [format "\[stage\] core at (%.2f, %.2f), gaps to the pads %.2f um across and %.2f um up and down" \
  $core_x $core_y [expr {$core_x - $ring_depth}] [expr {$core_y - $ring_depth}]]

# Check that every core pin faces its pad
proc pin_side {iterm} {
  set box [$iterm getBBox]
  set inst [[$iterm getInst] getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$inst xMin]}] east [expr {[$inst xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$inst yMin]}] north [expr {[$inst yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Measure a core pin's offset along its edge from its pad's pin, and the
# Manhattan distance between the two
proc pin_reach {iterm pad_iterm} {
  set pin [$iterm getBBox]
  set pad [$pad_iterm getBBox]
  set dx [micron [expr {abs([$pin xMin] + [$pin xMax] - [$pad xMin] - [$pad xMax]) / 2}]]
  set dy [micron [expr {abs([$pin yMin] + [$pin yMax] - [$pad yMin] - [$pad yMax]) / 2}]]
  set along [expr {[pin_side $iterm] in {west east} ? $dy : $dx}]
  return [list $along [expr {$dx + $dy}]]
}
set facing 0
set diode_pins {}
set longest ""
set farthest_along 0.0
file mkdir [file join $::env(CHIP_DIR) reports]
set reach_report [open [file join $::env(CHIP_DIR) reports pin_reach.rpt] w]
puts $reach_report "pin                edge   along_um  distance_um"
foreach iterm [$core getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set pad ""
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isPad]} {
      set pad [[$other getInst] getName]
      set pad_iterm $other
    }
  }
  if {$pad eq ""} {
    error "core pin [[$iterm getMTerm] getName] reaches no pad"
  }
  set side [pin_side $iterm]
  if {[lindex [dict get $placement $pad] 0] ne $side} {
    fault facing "core pin [[$iterm getMTerm] getName] on the $side edge faces away from $pad"
  } else {
    incr facing
  }
  lassign [pin_reach $iterm $pad_iterm] along distance
  puts $reach_report [format "%-18s %-5s %9.1f %12.1f" [[$iterm getMTerm] getName] $side $along $distance]
  if {$longest eq "" || $distance > [lindex $longest 2]} {
    set longest [list [[$iterm getMTerm] getName] $along $distance]
  }
  set farthest_along [expr {max($farthest_along, $along)}]
  if {[$iterm isInputSignal]} {
    lappend diode_pins $iterm
  } else {
    lappend diode_pins $pad_iterm
  }
}
close $reach_report
if {$faults > 0} {
  error "$faults core pins face away from their pads"
}
puts "\[stage\] all $facing core pins face their pads"
puts [format "\[stage\] core pins stand up to %.1f um along their edges from their pads, the farthest %s at %.1f um from its pad's pin" \
  $farthest_along [lindex $longest 0] [lindex $longest 2]]

# Keep the rows only where the antenna diodes will stand
# A diode goes beside each core input and beside each output pad's input.
# Rows elsewhere would only bring rail vias into the pad-to-core routing.
set reach [dbu $::env(CHIP_DIODE_ROW_REACH)]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set near 0
  foreach pin $diode_pins {
    lassign [diode_spot $pin] x y
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$dx <= $reach && $dy <= $reach} {
      set near 1
      break
    }
  }
  if {$near} {
    incr kept
  } else {
    odb::dbRow_destroy $row
  }
}
puts "\[stage\] kept $kept rows for [llength $diode_pins] antenna diodes"

save_chip_stage 1_floorplan
