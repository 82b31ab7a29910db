# Fireworm core spare groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sum the logic area
# The share is taken on 2.5% of the cells before repair, because repair and
# the clock tree add 10 to 20% and the groups must still hold 2% after them.
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set group_cells {
  inv  sg13g2_inv_1
  nand sg13g2_nand2_1
  nor  sg13g2_nor2_1
  mux  sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}
set group_area 0.0
foreach {kind cell} $group_cells {
  set master [$db findMaster $cell]
  set group_area [expr {$group_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set wanted [expr {int(ceil(0.025 * $logic_area / $group_area))}]

# Collect the placement areas
# The fences give the west strip and the pair channels. The open rows are
# the east strip (where the fence of the logic that reads the pairs lies), the
# rows beside the region memories and the channel between them.
set boxes {}
foreach region [$block getRegions] {
  if {[$region getName] eq "sums"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_east 0
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    if {[regexp {u_(cm|res)_mem\.macro$} [$inst getName] -> kind]} {
      dict set memories $kind [$inst getBBox]
    }
  }
}
lappend boxes [list $column_east [$core yMin] [$core xMax] [$core yMax]]
set memory_east [[dict get $memories res] xMax]
lappend boxes [list $memory_east [[dict get $memories res] yMin] $column_east [[dict get $memories cm] yMax]]
lappend boxes [list [[dict get $memories res] xMin] [[dict get $memories res] yMax] $memory_east [[dict get $memories cm] yMin]]

# Grid each area so that every point lies within 115 um of a group
# The rule is 150 um. The rest is left for legalization and the spread of
# the group's five cells.
set reach [expr {115.0 * $dbu}]
set total_rows 0.0
foreach box $boxes {
  set total_rows [expr {$total_rows + [row_area $box]}]
}
set grids {}
set count 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set share [expr {int(ceil($wanted * [row_area $box] / $total_rows))}]
  set best ""
  for {set columns 1} {$columns <= 40} {incr columns} {
    set spare_x [expr {$reach - $width / (2.0 * $columns)}]
    if {$spare_x <= 0} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / (2.0 * $spare_x))))}]
    set rows [expr {max($rows, int(ceil(double($share) / $columns)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lappend grids [list {*}$box {*}$best]
  incr count [expr {[lindex $best 0] * [lindex $best 1]}]
}

# Find the core clock net, the clock pin net with the most flops
# The spare flops hang on it, so that they are clocked and timed like any
# other register and stand ready for a change.
set clock_loads [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict incr clock_loads [[$clock_pin getNet] getName]
  }
}
set core_clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_loads] 0]]
puts "\[stage\] spare flops take the clock net [$core_clock getName]"

# Place the groups
# Each group has two low ties, so that no tie net passes the fanout limit
# of 8.
set group 0
set kept {}
foreach grid $grids {
  lassign $grid x0 y0 x1 y1 columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
      set cells {}
      foreach {tie master port} {lo_0 sg13g2_tielo L_LO lo_1 sg13g2_tielo L_LO hi sg13g2_tiehi L_HI} {
        set inst [odb::dbInst_create $block [$db findMaster $master] tie_spare_${group}_$tie]
        dict set tie_nets $tie [odb::dbNet_create $block spare_${group}_$tie]
        [$inst findITerm $port] connect [dict get $tie_nets $tie]
        lappend cells $inst
      }
      foreach {kind cell} $group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_$kind]
        set low [dict get $tie_nets [expr {$kind in {mux flop} ? "lo_1" : "lo_0"}]]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            $iterm connect [dict get $tie_nets hi]
          } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $core_clock
          } else {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
          lappend kept $inst
        }
      }
      incr group
    }
  }
}

# Keep the spares from repair once they are on the supplies
# The supply pins of a cell marked do-not-touch are skipped by
# global_connect, so they are connected first.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts [format "\[stage\] %d spare groups, %.0f um2, %.2f%% of %.0f um2 of logic" \
  $group [expr {$group * $group_area}] [expr {100.0 * $group * $group_area / $logic_area}] $logic_area]
