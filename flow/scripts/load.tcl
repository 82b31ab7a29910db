# Libraries and corners

source [file join $::env(PROJECT_ROOT) flow scripts areas.tcl]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Open the database of the previous stage
proc open_stage {name} {
  read_db [file join $::env(BUILD_DIR) $name.odb]
  puts "\[stage\] read $name.odb"
}

# Write the database of this stage
proc save_stage {name} {
  write_db [file join $::env(BUILD_DIR) $name.odb]
  puts "\[stage\] wrote $name.odb"
}

# Read a mode's constraints and the wire models
# Any warning while the SDC is read stops the stage, so that a name that
# matches nothing is never passed over.
proc read_constraints {{mode func}} {
  sta::redirect_string_begin
  set failed [catch {read_sdc [file join $::env(PROJECT_ROOT) constraints fireworm_core $mode.sdc]} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "constraints of mode $mode: $message"
  }
  if {[regexp {WARNING|Warning} $output]} {
    error "constraints of mode $mode gave warnings"
  }
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

# Stop on any endpoint, register or port that the mode leaves untimed
# The multiple-clock count is left out, because OpenSTA's count ignores the
# case analysis on the test clock muxes' select.
proc check_constraints {mode} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -loops -generated_clocks
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {[regexp {Warning} $output]} {
    error "mode $mode leaves paths untimed"
  }
  puts "\[stage\] mode $mode: every endpoint is constrained"
}

# Sum the row area inside a box, in um2
proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Find the registers a net reaches through at most two gates
# Only the data path counts: a register's D pin going in, its Q pin coming
# out, and no net as wide as scan enable on the way.
proc registers_near {net direction depth} {
  set found {}
  if {[llength [$net getITerms]] > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {($direction eq "in") != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq [expr {$direction eq "in" ? "D" : "Q"}]} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL" &&
            (($direction eq "in") ? [$next isOutputSignal] : [$next isInputSignal])} {
          lappend found {*}[registers_near [$next getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Pair each link capture and output register with its pin
# A register takes the port that reaches the fewest registers. A capture
# register's enable gate also sees link_valid, which reaches all of them,
# so the data pin wins.
proc pad_registers {} {
  set pad_port [dict create]
  set reach [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(link_(valid|frame|data)|out_(valid|frame|data))} [$bterm getName]]} {
      continue
    }
    set registers [registers_near [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] 2]
    foreach inst $registers {
      if {![dict exists $reach $inst] || [llength $registers] < [dict get $reach $inst]} {
        dict set pad_port $inst $bterm
        dict set reach $inst [llength $registers]
      }
    }
  }
  return $pad_port
}

# Move a cell into a fence, at the middle of the cells it meets there
# Left over a macro, far from the fence it joined, such a cell makes the
# legalizer fail on the fence's own cells (DPL-0017).
proc move_into {inst box members} {
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
  if {[llength $members] > 0} {
    set x 0.0
    set y 0.0
    foreach member $members {
      set member_box [$member getBBox]
      set x [expr {$x + ([$member_box xMin] + [$member_box xMax]) / 2.0}]
      set y [expr {$y + ([$member_box yMin] + [$member_box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
  }
  set width [$cell getDX]
  set height [$cell getDY]
  set x [expr {min(max($x - $width / 2.0, $x0), $x1 - $width)}]
  set y [expr {min(max($y - $height / 2.0, $y0), $y1 - $height)}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# The pair whose cells take every load of a cell, or nothing
# A channel holds only what its pair reads or writes: a cell whose loads
# lie elsewhere would send its wire over a bank from there.
proc served_pair {inst} {
  set pair ""
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set load [$other getInst]
      set group [$load getGroup]
      if {$group ne "NULL" && [regexp {^pair(\d)$} [$group getName] -> load_pair]} {
      } elseif {[regexp {^u_tap_accum\.u_pair(\d)\.} [$load getName] -> load_pair] && [[$load getMaster] isBlock]} {
      } else {
        return ""
      }
      if {$pair ne "" && $load_pair ne $pair} {
        return ""
      }
      set pair $load_pair
      incr loads
    }
  }
  return [expr {$loads > 0 ? $pair : ""}]
}

# The mean place of a cell's loads, or of its own place without any
proc loads_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} {
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  if {[llength $xs] == 0} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [list [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
}

# Move a cell that serves no channel out of the column
# It goes to the strip on its loads' side at its own height: into the west
# strip's fence, or to the east strip's open rows past any fence there.
proc move_to_strip {inst areas} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [loads_place $inst] load_x
  set middle [expr {($::areas_column_west + $::areas_column_east) / 2.0 * $dbu}]
  if {$load_x < $middle} {
    set west [$block findGroup west]
    foreach area $areas {
      lassign $area group x0 y0 x1 y1
      if {$group eq $west} {
        $west addInst $inst
        $inst setLocation [expr {$x1 - [$box getDX] - round(2 * $dbu)}] [expr {$y - [$box getDY] / 2}]
        return west
      }
    }
  }
  set x [expr {round($::areas_mouth_east * $dbu)}]
  foreach area $areas {
    lassign $area group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set x [expr {$x1 + round(2 * $dbu)}]
    }
  }
  $inst setLocation $x [expr {$y - [$box getDY] / 2}]
  return east
}

# Add new cells to the groups of the fenced areas they stand in
# Cells made by repair, the clock tree and scan belong to no group, so the
# legalizer would move them out of every fence. A cell whose centre lies
# inside a fence joins its group and is moved wholly inside, since the
# legalizer stops on a buffer that stands across the fence's edge
# (DPL-0017). A channel's fence takes only a cell whose loads all belong to
# its pair, and any other cell in a channel or over a bank goes to the strip
# on its loads' side, since repair lays buffers of nets between the strips
# in the channels, and their wires then cross the banks. A cell
# left over a macro by a buffer tree otherwise joins the nearest fenced area
# among those of its nets, which may take several passes along a buffer
# chain. Spare groups have no loads, and each joins the fence it stands in,
# since the channels need their own spares.
proc join_groups {} {
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend areas [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $areas] == 0} {
    return
  }
  areas_init
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set inside 0
  set moved 0
  set stray {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home NULL
    foreach area $areas {
      lassign $area group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set home $group
        set home_box [list $x0 $y0 $x1 $y1]
        break
      }
    }
    set spare [regexp {^(tie_)?spare_} [$inst getName]]
    if {$home ne "NULL" && !$spare && [$inst getPlacementStatus] eq "PLACED" && [regexp {^pair(\d)$} [$home getName] -> pair] && [served_pair $inst] ne $pair} {
      move_to_strip $inst $areas
      incr moved
      continue
    }
    if {$home ne "NULL"} {
      $home addInst $inst
      move_into $inst $home_box {}
      incr inside
      continue
    }
    foreach macro $macros {
      if {$x >= [$macro xMin] && $x < [$macro xMax] && $y >= [$macro yMin] && $y < [$macro yMax]} {
        lappend stray [list $inst $x $y]
        break
      }
    }
  }
  set over_macro 0
  set settled 1
  while {[llength $stray] > 0} {
    set still_open {}
    set found {}
    foreach entry $stray {
      lassign $entry inst x y
      set pair [served_pair $inst]
      set neighbours {}
      set members {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL" && [regexp {^pair(\d)$} [$group getName] -> group_pair] && $group_pair ne $pair} {
              continue
            }
            lappend neighbours $group
            if {$group ne "NULL"} {
              dict lappend members $group [$other getInst]
            }
          }
        }
      }
      set best NULL
      set best_distance ""
      foreach area $areas {
        lassign $area group x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$group in $neighbours && ($best_distance eq "" || $distance < $best_distance)} {
          set best $group
          set best_distance $distance
          set best_box [list $x0 $y0 $x1 $y1]
        }
      }
      if {$best ne "NULL"} {
        lappend found $inst $best
        move_into $inst $best_box [dict get $members $best]
      } elseif {!$settled} {
        move_to_strip $inst $areas
        incr moved
      } else {
        lappend still_open $entry
      }
    }
    foreach {inst group} $found {
      $group addInst $inst
      incr over_macro
    }
    set settled [expr {[llength $found] > 0}]
    set stray $still_open
  }
  puts "\[stage\] $inside new cells joined the fence they stand in, $over_macro over a macro joined a fence, $moved that serve no channel moved to a strip"
}
