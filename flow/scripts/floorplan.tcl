# Fireworm core floorplan

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 1_synth
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Give every tied input a tie cell of its own
# One tie cell per constant would drive all of them, up to 1,400 SRAM mask
# pins on one net. This has to come before the buffers are removed.
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Remove the buffers that synthesis inserted
remove_buffers

# Sum the standard cell area, counting each flop at its scan twin
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[$master isSequential] && $twin ne "NULL"} {
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_area}]
puts [format "\[stage\] cell area %.0f um2, with scan flops %.0f um2" $cell_area $placed_area]

# Find the macros by master and instance name
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set region_master RM_IHPSG13_1P_256x32_c2_bm_bist
set banks [dict create]
set regions [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {$master eq $bank_master && [regexp {u_pair(\d+)[./]u_bank_(even|odd)[./]macro$} $name -> pair side]} {
    dict set banks $pair $side $inst
  } elseif {$master eq $region_master && [regexp {u_(cm|res)_mem[./]macro$} $name -> kind]} {
    dict set regions $kind $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 5 || [dict size $regions] != 2} {
  error "expected five bank pairs and two region memories, found [dict keys $banks] and [dict keys $regions]"
}
dict for {pair sides} $banks {
  if {[dict size $sides] != 2} {
    error "pair $pair lacks a bank"
  }
}

# Read the macro and row sizes
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
foreach library [$db getLibs] {
  set site [$library findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]
set bank_width [micron [[$db findMaster $bank_master] getWidth]]
set bank_height [micron [[$db findMaster $bank_master] getHeight]]
set region_width [micron [[$db findMaster $region_master] getWidth]]
set region_height [micron [[$db findMaster $region_master] getHeight]]

# Stack the pairs at a pitch of whole rows
# The channel takes what rounding to whole rows adds, so every channel holds
# the same rows.
set halo_side $::env(MACRO_HALO_SIDE)
set halo_edge $::env(MACRO_HALO_EDGE)
set gap $::env(PAIR_GAP)
set pair_pitch [snap_up [expr {2 * $bank_height + $::env(BANK_CHANNEL) + $gap}] $row_height]
set channel [expr {$pair_pitch - 2 * $bank_height - $gap}]

# Stand the region memories on top of the stack
# They face each other across the region logic's channel, back to back with
# the top bank. Beside the banks they would widen the core past the point
# where cells fill the target share of it. They stand at the column's west
# side, so the rows beside them join the east strip.
set region_pitch [snap_up [expr {2 * $region_height + $::env(BANK_CHANNEL) + $gap}] $row_height]
set region_channel [expr {$region_pitch - 2 * $region_height - $gap}]
set core_height [expr {5 * $pair_pitch + $region_pitch}]
puts [format "\[stage\] pair pitch %.2f um, channels %.2f and %.2f um, core height %.2f um" \
  $pair_pitch $channel $region_channel $core_height]

# Set the margins on the site and row grids
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]

# Place the columns from the west
set bank_x [expr {$margin_x + [snap_up $::env(WEST_STRIP_WIDTH) $site_width] + [snap_up $halo_side $site_width]}]
set region_x $bank_x
set east_minimum [expr {$bank_x + $bank_width + 2 * $halo_side - $margin_x}]

# Set the routing tracks on the cells' grid
proc make_tracks_on_grid {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Build rows for a core width and return the free row area
# place_macro puts the macros' pins on tracks, off the site grid, so the rows
# are cut one site wider than the keep-out.
proc build_rows {core_width} {
  upvar #0 margin_x margin_x margin_y margin_y core_height core_height site_width site_width
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  make_tracks_on_grid
  cut_rows -halo_width_x [expr {$::env(MACRO_HALO_SIDE) + $site_width}] -halo_width_y $::env(MACRO_HALO_EDGE)
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [micron [$box dx]] * [micron [$box dy]]}]
  }
  return $area
}

# Start from the narrowest core
set core_width [snap_up $east_minimum $site_width]
build_rows $core_width

# Place the bank pairs, the lower bank of each mirrored to face the upper
dict for {pair sides} $banks {
  set lower_y [expr {$margin_y + $pair * $pair_pitch}]
  set upper_y [expr {$lower_y + $bank_height + $channel}]
  place_macro -macro_name [[dict get $sides even] getName] -location [list $bank_x $lower_y] -orientation MX
  place_macro -macro_name [[dict get $sides odd] getName] -location [list $bank_x $upper_y] -orientation R0
}

# Place the region memories, the lower one mirrored to face the upper
set region_y [expr {$margin_y + 5 * $pair_pitch}]
place_macro -macro_name [[dict get $regions res] getName] -location [list $region_x $region_y] -orientation MX
place_macro -macro_name [[dict get $regions cm] getName] \
  -location [list $region_x [expr {$region_y + $region_height + $region_channel}]] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the core at the frozen outline
# The 52% rule sizes the east strip to a core 1,051.68 um wide, with the
# banks 1.92 um apart back to back. The outline stays, and a later
# netlist must stay within a point of the rule. The changes after freeze
# (reset stages, registered copy hold, pair sum chain) add about half a
# point, which check-utilization reports against the rule.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_width 1051.68
set free_area [build_rows $core_width]
set utilization [expr {100.0 * $placed_area / $free_area}]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
  error [format "the netlist fills %.2f%% of the frozen outline's rows, not %s%%" $utilization $::env(CORE_UTILIZATION)]
}
puts [format "\[stage\] core %.2f x %.2f um, free rows %.0f um2, utilization %.2f%%" \
  $core_width $core_height $free_area $utilization]

# Find where the chip puts the core and its pads
# The chip floorplan sizes the die and places the core by the same procs,
# from the core's die and the pads' depth in the kit's LEF.
source [file join $::env(PROJECT_ROOT) flow chip geometry.tcl]
set die [$block getDieArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set pad_depth ""
set lef [open $::env(CHIP_IO_LEF)]
set macro ""
while {[gets $lef line] >= 0} {
  regexp {^\s*MACRO\s+(\S+)} $line -> macro
  if {$macro eq "sg13g2_IOPadIn" && [regexp {^\s*SIZE\s+\S+\s+BY\s+([0-9.]+)} $line -> pad_depth]} {
    break
  }
}
close $lef
if {$pad_depth eq ""} {
  error "no size of sg13g2_IOPadIn in $::env(CHIP_IO_LEF)"
}
lassign [chip_die_size $die_width $die_height $pad_depth] chip_width chip_height
lassign [chip_core_origin $chip_width $chip_height $die_width $die_height $pad_depth] core_x core_y
puts [format "\[stage\] in a chip of %.0f x %.0f um the core stands at (%.2f, %.2f)" \
  $chip_width $chip_height $core_x $core_y]
set pad_places [dict create]
foreach row [read_pad_table $::env(CHIP_PAD_TABLE)] {
  if {[lindex $row 0] eq "bad"} {
    error "cannot read '[lindex $row 1]' in the pad table"
  }
  lassign $row side name offset
  set centre [pad_centre $side $offset $chip_width $chip_height]
  set origin [expr {$side in {west east} ? $core_y : $core_x}]
  dict set pad_places $name [list $side [expr {$centre - $origin}]]
}

# Place the pins of one edge opposite their pads
# Each pin goes to its pad's centre on the edge, on the pin layer's tracks
# and inside the given span. Pins closer than the pin pitch are pushed
# apart, in the pads' order.
proc place_facing_pins {names edge low high} {
  upvar #0 pad_places pad_places
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]
  set grid [expr {round(($edge in {west east} ? 0.42 : 0.48) * $dbu)}]
  set low [expr {int(ceil($low * $dbu / $grid - 1e-6)) * $grid}]
  set high [expr {int(floor($high * $dbu / $grid + 1e-6)) * $grid}]
  set targets {}
  foreach name $names {
    set pad "u_pad_[string index $edge 0]_[regsub -all {[][]} $name {}]"
    if {![dict exists $pad_places $pad]} {
      error "port $name has no pad $pad in the pad table"
    }
    lassign [dict get $pad_places $pad] pad_edge along
    if {$pad_edge ne $edge} {
      error "port $name belongs on the $edge edge, but its pad stands on the $pad_edge edge"
    }
    lappend targets [list $name [expr {round($along * $dbu / $grid) * $grid}] $along]
  }
  set targets [lsort -integer -index 1 $targets]

  # Push each pin up from the one below, then down from the one above
  set places {}
  set previous [expr {$low - $pitch}]
  foreach target $targets {
    set place [expr {max([lindex $target 1], $low, $previous + $pitch)}]
    lappend places $place
    set previous $place
  }
  set next [expr {$high + $pitch}]
  for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    set place [expr {min([lindex $places $index], $high, $next - $pitch)}]
    lset places $index $place
    set next $place
  }
  if {[lindex $places 0] < $low} {
    error "[llength $names] pins at a pitch of $::env(PIN_PITCH) um do not fit the $edge edge"
  }

  set farthest 0.0
  foreach target $targets place $places {
    lassign $target name snapped along
    set place [expr {double($place) / $dbu}]
    switch $edge {
      west  { set layer Metal3; set location [list [micron [$die xMin]] $place]; set size {1.2 0.4} }
      east  { set layer Metal3; set location [list [micron [$die xMax]] $place]; set size {1.2 0.4} }
      south { set layer Metal2; set location [list $place [micron [$die yMin]]]; set size {0.4 1.2} }
      north { set layer Metal2; set location [list $place [micron [$die yMax]]]; set size {0.4 1.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status \
      -force_to_die_boundary
    set farthest [expr {max($farthest, abs($place - $along))}]
  }
  puts [format "\[stage\] %d pins on the %s edge, at most %.2f um along it from their pads" \
    [llength $names] $edge $farthest]
}

# Face the pins towards their pads
# A west or east pin stays level with a row, or its pad register finds no
# row beside it. The ring, test_mode, core_clk and rst_n pins stay over the
# east strip, where their logic and the clock trunk stand, even where their
# pad stands over the bank column.
set lowest_row [expr {$margin_y + $row_height / 2.0}]
set highest_row [expr {$margin_y + $core_height - $row_height / 2.0}]
set east_strip_x [expr {$bank_x + $bank_width + $halo_side}]
set core_east [expr {$margin_x + $core_width}]
set link_pins {}
set out_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend link_pins "link_data\[$bit\]"
}
lappend link_pins link_valid link_clk link_frame
for {set bit 0} {$bit < 20} {incr bit} {
  lappend out_pins "out_data\[$bit\]"
}
lappend out_pins out_valid out_clk out_frame
place_facing_pins $link_pins west $lowest_row $highest_row
place_facing_pins $out_pins east $lowest_row $highest_row
place_facing_pins {ring_clk ring_cs_n ring_din ring_dout test_mode} north $east_strip_x $core_east
place_facing_pins {rst_n core_clk} south $east_strip_x $core_east

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] was not placed"
  }
}

save_stage 2_1_floorplan
