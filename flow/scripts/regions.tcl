# Fireworm core placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the area of each cell that keeps its module in its name
# Synthesis is flat, so only registers, clock gates, the tie cells named
# after their loads and the gates of the pair sum chain carry a module.
# The phase unit stands in the west strip, because its pipeline's wires are
# local and in the east strip they take the north-to-south tracks that the
# estimator and the pair sums need. The code generator stands in the east
# strip, because the west strip's north end is nearly full, and there the
# repairs at global route overflow the routes and its pixel compare misses
# setup.
set name_areas {
  {^u_code_gen\.}                                                                 east
  {^u_(link_rx|demod)\.}                                                          west
  {^u_tap_accum\.u_pair(\d)\.}                                                    pair
  {^u_tap_accum\.}                                                                west
  {^u_phase_amp\.}                                                                west
  {^u_estimator\.g_lane\[(\d)\]\.u_weight_lane\.(weight|excess|scaled)_q\[}       lane
  {^u_estimator\.sum_q\[(\d+)\]}                                                  sum
  {^u_(estimator|out_framer|cfg_ring|mbist)\.}                                    east
  {^(u_[a-z]+_clock_mux|u_[a-z]+_reset_sync\.|flush\$)}                           east
}
set area_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  # The database escapes the brackets of a flattened name
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern area} $name_areas {
    if {[regexp $pattern $name -> number]} {
      # A tap sum register belongs to the lane that reads its 16 bits
      if {$area eq "sum"} {
        set area lane
        set number [expr {$number / 16}]
      }
      dict set area_of $inst [expr {$area in {pair lane} ? "$area$number" : $area}]
      break
    }
  }
}
set named [dict size $area_of]

# Leave out the nets that reach every area
# Clock, reset, scan enable and flush fan out to thousands of pins, and a
# broadcast that wide says nothing about where a cell belongs.
proc local_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 32}]
}

# List the areas of the loads of a cell, or of the drivers of its inputs
# Ports count by their edge, and a cell not placed yet counts as unknown.
proc neighbour_areas {inst side} {
  global area_of
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![local_net $net] || ($side eq "loads") != [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ($side eq "loads") != [$other isOutputSignal]} {
        lappend found [expr {[dict exists $area_of $other_inst] ? [dict get $area_of $other_inst] : "?"}]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [expr {[string match link_* [$bterm getName]] ? "west" : "east"}]
    }
  }
  return $found
}

# Give a logic cell the area of its loads, then of its drivers
# A cell whose loads all lie in one area belongs there, which is how a
# pair's adder and write-data path join the pair. Logic shared by several
# areas (the count broadcast, the test-value multiplexers) takes the area
# that drives it.
set open_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $area_of $inst] && ![[$inst getMaster] isBlock] && ![string match decap_grid_* [$inst getName]]} {
    lappend open_cells $inst
  }
}
foreach side {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    set still_open {}
    foreach inst $open_cells {
      set areas [lsort -unique [neighbour_areas $inst $side]]
      if {[llength $areas] == 1 && $areas ne "?"} {
        dict set area_of $inst $areas
        set changed 1
      } else {
        lappend still_open $inst
      }
    }
    set open_cells $still_open
  }
}

# Give what is left the area that most of its neighbours belong to
# Logic between several pairs, such as the OR that joins the two halves of
# the sum chain, goes to the east strip, where the buses leave the channels.
set changed 1
while {$changed && [llength $open_cells] > 0} {
  set changed 0
  set still_open {}
  set found {}
  foreach inst $open_cells {
    set votes [dict create]
    foreach neighbour [concat [neighbour_areas $inst loads] [neighbour_areas $inst drivers]] {
      if {$neighbour ne "?"} {
        dict incr votes $neighbour
      }
    }
    set pairs [llength [lsearch -all -regexp [dict keys $votes] {^pair}]]
    if {[dict size $votes] == 0} {
      lappend still_open $inst
    } elseif {$pairs > 1} {
      lappend found $inst east
    } else {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  foreach {inst best} $found {
    dict set area_of $inst $best
    set changed 1
  }
  set open_cells $still_open
}
puts "\[stage\] $named cells placed in areas by name, [expr {[dict size $area_of] - $named}] by their nets"

# Name the pairs in a cell's fan-in, through the east area's logic
proc fanin_pairs {inst} {
  global pairs_of area_of
  if {[info exists pairs_of($inst)]} {
    return $pairs_of($inst)
  }
  set pairs_of($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      set area [expr {[dict exists $area_of $driver] ? [dict get $area_of $driver] : ""}]
      if {[string match pair* $area]} {
        lappend found $area
      } elseif {$area eq "east" && ![[$driver getMaster] isSequential]} {
        lappend found {*}[fanin_pairs $driver]
      }
    }
  }
  set pairs_of($inst) [lsort -unique $found]
  return $pairs_of($inst)
}

# Give the east logic that reads the pairs a fence at the channels' mouths
# Left free, the global placer sets the and-or gates of the pair sum
# multiplexer in the channels, among the pairs that drive them, and the sum
# buses then run from channel to channel over the banks, where nearly all
# the router's markers lie. Every combinational east cell with a pair's
# register in its fan-in therefore stands in a strip of the east strip
# along the banks, where the buses leave the channels.
set readers {}
dict for {inst area} $area_of {
  if {$area eq "east" && ![[$inst getMaster] isSequential] && [llength [fanin_pairs $inst]] > 0} {
    lappend readers $inst
  }
}
foreach inst $readers {
  dict set area_of $inst sums
}
puts "\[stage\] [llength $readers] east cells read the pairs' registers"

# Put the gates of the pair sum chain in the same strip
# Each pair's chain gates for a bit join the pair's sum, gated by its
# select, to the bus from the pair before and drive the bus to the next
# pair. In the pair's channel, every bus bit enters and leaves the channel
# at its east mouth, beside the pair's own 64 sums and the mouth buffers,
# and the global router sends sum chain nets over the banks and down into
# the channels through the SRAMs' pin bands, where nothing fits on Metal4.
# In the strip, the bus runs from pair to pair outside the channels, and
# only the pair's own sums leave each mouth.
set chain_gates {}
dict for {inst area} $area_of {
  if {![string match pair* $area] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [string match {u_tap_accum.sum_bus*} [$net getName]]} {
      lappend chain_gates $inst
      break
    }
  }
}
if {[llength $chain_gates] == 0} {
  error "found no gate that drives the pair sum chain's bus"
}
# The gates behind them in the pair, up to the pair's registers, go too
set cone $chain_gates
for {set index 0} {$index < [llength $cone]} {incr index} {
  foreach iterm [[lindex $cone $index] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![local_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [dict exists $area_of $driver] && [string match pair* [dict get $area_of $driver]]
          && ![[$driver getMaster] isSequential] && [lsearch -exact $cone $driver] < 0} {
        lappend cone $driver
      }
    }
  }
}
foreach inst $cone {
  dict set area_of $inst sums
}
puts "\[stage\] [llength $cone] gates of the pair sum chain go to the sums strip, [llength $chain_gates] of them on the bus"

# Put cells with no local net beside the clock and reset pins
foreach inst $open_cells {
  dict set area_of $inst east
}
puts "\[stage\] [llength $open_cells] cells with no local net go to the east strip"

# Find the column's edges and the channels from the placed macros
set column_west ""
set column_east ""
set channels [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column_west [expr {$column_west eq "" ? [$box xMin] : min($column_west, [$box xMin])}]
  set column_east [expr {$column_east eq "" ? [$box xMax] : max($column_east, [$box xMax])}]
  if {[regexp {u_pair(\d)\.u_bank_(even|odd)\.macro$} [$inst getName] -> pair side]} {
    dict set channels pair$pair $side $box
  } elseif {[regexp {u_(cm|res)_mem\.macro$} [$inst getName] -> kind]} {
    dict set channels region [expr {$kind eq "res" ? "lower" : "upper"}] $box
  }
}
set core [$block getCoreArea]

# Lay out the areas
# The strips reach the column, so the mouth of every channel is the strip's.
# Each pair channel spans the banks' width between its two macros.
set boxes [dict create]
dict set boxes west [list [$core xMin] [$core yMin] $column_west [$core yMax]]
dict for {name sides} $channels {
  if {$name ne "region"} {
    set lower [dict get $sides even]
    set upper [dict get $sides odd]
    dict set boxes $name [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  }
}

# The strip of the pair-reading logic
# The global placer bounds a fence by the box around its boxes and keeps
# the free cells out of every fence, so it is one box, along the banks from
# the first channel to the last, 34 um wide with the macros' keep-out.
set first [dict get $boxes pair0]
set last [dict get $boxes pair4]
dict set boxes sums [list $column_east [lindex $first 1] [expr {$column_east + round(34 * $dbu)}] [lindex $last 3]]

# The rows that seed each weight lane
# Left to global placement, a lane's 16 x 12 multiply spreads over the
# east strip, its single-drive gates drive long wires, and the multiply
# misses setup. Each lane's registers, from the tap sums it reads to its
# product, but for its output register, which follows the phase unit's
# input, go with the gates whose loads are all in the lane into a box of
# their own beside the sums strip, in the order and near the heights of an
# earlier placement. The boxes only seed the lanes. Held to the end, they
# shut the rest of the east logic out of the strip beside them and the
# first global route overflows (runs/core_fourteenth_pass.rst), so global
# placement opens them again and places once more from the seed.
set lane_centers {1130 810 170 490}
set lane_height 280
set lane_west [expr {$column_east + round(40 * $dbu)}]
set lane_east [expr {[$core xMax] - round(20 * $dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set middle [expr {round([lindex $lane_centers $lane] * $dbu)}]
  set half [expr {round($lane_height * $dbu / 2)}]
  dict set boxes lane$lane [list $lane_west [expr {$middle - $half}] $lane_east [expr {$middle + $half}]]
}

# Sum the cells of each area
set cell_area [dict create east 0.0 sums 0.0]
dict for {name box} $boxes {
  dict set cell_area $name 0.0
}
dict for {inst area} $area_of {
  set master [$inst getMaster]
  dict set cell_area $area [expr {[dict get $cell_area $area] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Fence every area but the east
# Every region is exclusive, so a channel holds only its own pair's cells.
# The east units stay free and fill the rows that no fence holds: the east
# strip, the rows beside the region memories and the channel between them.
dict for {name box} $boxes {
  set rows [row_area $box]
  set cells [dict get $cell_area $name]
  puts [format "\[stage\] area %-6s %7.0f um2 of cells in %7.0f um2 of rows, %5.1f%%" \
    $name $cells $rows [expr {100.0 * $cells / $rows}]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  odb::dbGroup_create $region $name
}
set free_rows [expr {[row_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]}]
dict for {name box} $boxes {
  set free_rows [expr {$free_rows - [row_area $box]}]
}
puts [format "\[stage\] area %-6s %7.0f um2 of cells in %7.0f um2 of open rows, %5.1f%%" \
  east [dict get $cell_area east] $free_rows [expr {100.0 * [dict get $cell_area east] / $free_rows}]]
dict for {inst area} $area_of {
  if {$area ne "east"} {
    [$block findGroup $area] addInst $inst
  }
}

# The fixed decap of the grid joins the area it stands in
set grid_boxes {}
dict for {name box} $boxes {
  lappend grid_boxes $name $box
}
# A cell across an area's edge belongs to neither side, so it goes.
set joined 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match decap_grid_* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  foreach {name box} $grid_boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
      [$block findGroup $name] addInst $inst
      incr joined
      break
    }
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "\[stage\] $joined decap grid cells joined their areas, $removed across an area's edge removed"

# Hold each pad register in the row of its pin, at the core's edge
# The global placer then settles the register's input gate and tie cell
# around it. The registers are freed again after global placement.
set held 0
dict for {inst bterm} [pad_registers] {
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set west_edge [expr {[$pin xMax] <= [$core xMin]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
      continue
    }
    if {$west_edge && [$row_box xMin] == [$core xMin]} {
      set x [$core xMin]
    } elseif {!$west_edge && [$row_box xMax] == [$core xMax]} {
      set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
    } else {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "\[stage\] $held pad registers held in the rows of their pins"
