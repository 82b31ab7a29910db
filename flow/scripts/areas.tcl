# Fireworm core areas and the paths between them
#
# The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no wire
# can cross a bank from north to south. A wire may cross the bank column from
# west to east on Metal5, but between a channel and anything outside it, or
# between two channels, it must leave through a channel's mouth and run
# north or south in a strip. These procedures name the area of a point and
# give the path a wire must take, so that the trees and the repair put their
# buffers on it and never in a channel that the net doesn't serve.
#
# Areas: W (west strip), E (east strip, beside the banks), N (north of the
# banks, around the region memories), C0 to C4 (the pair channels) and B (over
# a bank). Coordinates are in microns.

proc areas_init {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set ::areas_column_west Inf
  set ::areas_column_east -Inf
  set ::areas_banks {}
  set lows [dict create]
  set highs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {[regexp {u_pair(\d)\.u_bank_(even|odd)\.macro$} [$inst getName] -> pair side]} {
      set ::areas_column_west [expr {min($::areas_column_west, $x0)}]
      set ::areas_column_east [expr {max($::areas_column_east, $x1)}]
      lappend ::areas_banks [list $x0 $y0 $x1 $y1]
      if {$side eq "even"} {
        dict set lows $pair $y1
      } else {
        dict set highs $pair $y0
      }
    }
  }
  if {[llength $::areas_banks] != 10} {
    error "areas: found [llength $::areas_banks] banks, not 10"
  }
  set ::areas_top -Inf
  foreach bank $::areas_banks {
    set ::areas_top [expr {max($::areas_top, [lindex $bank 3])}]
  }
  set ::areas_channels {}
  for {set pair 0} {$pair < 5} {incr pair} {
    lappend ::areas_channels [list [dict get $lows $pair] [dict get $highs $pair]]
  }
  # The mouths stand in the first rows outside the macros' keep-out
  set ::areas_mouth_east [expr {$::areas_column_east + $::env(MACRO_HALO_SIDE) + 4.0}]
  set ::areas_mouth_west [expr {$::areas_column_west - $::env(MACRO_HALO_SIDE) - 4.0}]
}

# The area of a point
proc area_of {x y} {
  if {$y > $::areas_top} {
    return N
  }
  if {$x < $::areas_column_west} {
    return W
  }
  if {$x > $::areas_column_east} {
    return E
  }
  set pair 0
  foreach channel $::areas_channels {
    if {$y >= [lindex $channel 0] && $y <= [lindex $channel 1]} {
      return C$pair
    }
    incr pair
  }
  return B
}

# The middle of a channel, in y
proc channel_middle {area} {
  set channel [lindex $::areas_channels [string range $area 1 end]]
  return [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
}

# The nearest point outside the banks
# A point over a bank moves to the nearer strip or channel.
proc off_bank {x y} {
  if {[area_of $x $y] ne "B"} {
    return [list $x $y]
  }
  set best [list $::areas_mouth_west $y]
  set best_distance [expr {$x - $::areas_mouth_west}]
  if {$::areas_mouth_east - $x < $best_distance} {
    set best [list $::areas_mouth_east $y]
    set best_distance [expr {$::areas_mouth_east - $x}]
  }
  foreach channel $::areas_channels {
    foreach edge $channel {
      if {abs($edge - $y) < $best_distance} {
        set best [list $x [expr {$edge < $y ? $edge - 2.0 : $edge + 2.0}]]
        set best_distance [expr {abs($edge - $y)}]
      }
    }
  }
  return $best
}

# The corners of the path a wire takes from one point to another
# Within an area the path is straight. Out of a channel it runs along the
# channel to the mouth on the far point's side (the east mouth for the east
# strip, the north and other channels, the west mouth for the west strip),
# then along the strip. Between the strips it crosses the column from west
# to east on Metal5, at the height of the west strip's point, and runs north
# or south in the east strip.
proc area_path {x0 y0 x1 y1} {
  lassign [off_bank $x0 $y0] x0 y0
  lassign [off_bank $x1 $y1] x1 y1
  set a0 [area_of $x0 $y0]
  set a1 [area_of $x1 $y1]
  if {$a0 eq $a1} {
    return [list [list $x0 $y0] [list $x1 $y1]]
  }
  set c0 [string match C* $a0]
  set c1 [string match C* $a1]
  if {$c0 || $c1} {
    if {$c0 && $c1} {
      set west_way [expr {$x0 + $x1 - 2 * $::areas_mouth_west}]
      set east_way [expr {2 * $::areas_mouth_east - $x0 - $x1}]
      set mouth [expr {$west_way < $east_way ? $::areas_mouth_west : $::areas_mouth_east}]
    } else {
      set other [expr {$c0 ? $a1 : $a0}]
      set mouth [expr {$other eq "W" ? $::areas_mouth_west : $::areas_mouth_east}]
    }
    return [list [list $x0 $y0] [list $mouth $y0] [list $mouth $y1] [list $x1 $y1]]
  }
  # The strips and the north: run north or south in the east strip or out of
  # the north, since the west strip has the fewest tracks, then across
  if {$a1 eq "N" || ($a0 eq "E" && $a1 eq "W")} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
}

proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# The point at a distance along a path
proc path_point {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $step || $i == [llength $points] - 1} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$xa + $share * ($xb - $xa)}] [expr {$ya + $share * ($yb - $ya)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Places for a number of repeaters along the path between two points
# They are spread evenly, and one that would stand over a bank, where a
# wire crosses the column on Metal5, moves to the nearer end of that
# crossing.
proc repeater_places {x0 y0 x1 y1 count} {
  set points [area_path $x0 $y0 $x1 $y1]
  set length [path_length $points]
  set places {}
  for {set step 1} {$step <= $count} {incr step} {
    set distance [expr {$length * $step / double($count + 1)}]
    lassign [path_point $points $distance] x y
    if {[area_of $x $y] eq "B"} {
      set back $distance
      set ahead $distance
      while {$back > 0 && [area_of {*}[path_point $points $back]] eq "B"} {
        set back [expr {$back - 2.0}]
      }
      while {$ahead < $length && [area_of {*}[path_point $points $ahead]] eq "B"} {
        set ahead [expr {$ahead + 2.0}]
      }
      set distance [expr {$distance - $back <= $ahead - $distance ? max(0.0, $back - 6.0) : min($length, $ahead + 6.0)}]
      lassign [path_point $points $distance] x y
    }
    lappend places [list $x $y]
  }
  return $places
}
