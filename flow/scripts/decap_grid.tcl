# Fireworm core decap grid
#
# Decap that only fills the sites left free after routing misses the rows
# that the logic fills, and leaves windows of 100 um under 4% decap in the
# west strip and in the channel rows along the bank pins. So one decap cell
# stands every DECAP_GRID_PITCH um of each row, fixed before global
# placement, and the logic places around it. Each row's first cell is set
# off by the golden ratio of the pitch from the row before, which spreads
# the cells evenly over rows narrower than the pitch, such as the west
# strip's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_decap_8]
set width [$master getWidth]
set pitch [expr {round($::env(DECAP_GRID_PITCH) * $dbu)}]
set rows [lsort -command {apply {{a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  expr {$ya == $yb ? [[$a getBBox] xMin] - [[$b getBBox] xMin] : $ya - $yb}
}}} [$block getRows]]
proc place_decap {row x} {
  global block master placed
  set inst [odb::dbInst_create $block $master decap_grid_$placed]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr placed
}

# Rows at a bank's edge take the grid at half the pitch
# A window of 100 um at a bank's edge holds the one row next to the bank
# and nothing else, and where the logic fills that row the window holds
# one or two grid cells, just under 4%. At half the pitch every 100 um of
# row holds two whole cells or more. A row is at an edge where a row above
# or below it does not cover its whole span.
proc row_covered {spans x0 x1} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if {$s0 > $x0} {
      return 0
    }
    if {$s1 > $x0} {
      set x0 $s1
    }
    if {$x0 >= $x1} {
      return 1
    }
  }
  return [expr {$x0 >= $x1}]
}
set spans_at [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend spans_at [$box yMin] [list [$box xMin] [$box xMax]]
}
proc edge_row {row} {
  global spans_at
  set box [$row getBBox]
  set height [$box dy]
  foreach y [list [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] {
    if {![dict exists $spans_at $y] || ![row_covered [dict get $spans_at $y] [$box xMin] [$box xMax]]} {
      return 1
    }
  }
  return 0
}

set placed 0
set edge_rows 0
set index 0
set tile [expr {round(50.0 * $dbu)}]
set core_x [[$block getCoreArea] xMin]
foreach row $rows {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_pitch $pitch
  if {[edge_row $row]} {
    set row_pitch [expr {($pitch / 2 / $site) * $site}]
    incr edge_rows
  }
  set phase [expr {fmod($index * 0.6180339887, 1.0)}]
  set x [expr {[$box xMin] + round($phase * $row_pitch / $site) * $site}]
  set last ""
  while {$x + $width <= [$box xMax]} {
    place_decap $row $x
    set last $x
    set x [expr {$x + $row_pitch}]
  }

  # Close the row's last 50 um tile
  # A row that runs a few um into a tile beside a bank, as the west strip's
  # do at its east edge, leaves windows there with logic and no decap. Every
  # eighth row gets a cell flush with its end where its last cell ends in
  # an earlier tile. Tiles are compared by where the cells end, since the
  # flush cell itself starts in the tile before.
  set end [expr {[$box xMax] - $width}]
  set end [expr {[$box xMin] + (($end - [$box xMin]) / $site) * $site}]
  set end_tile [expr {([$box xMax] - 1 - $core_x) / $tile}]
  set last_tile [expr {$last eq "" ? -1 : ($last + $width - 1 - $core_x) / $tile}]
  if {$index % 8 == 0 && $end >= [$box xMin] && $end_tile != $last_tile \
      && ($last eq "" || $end >= $last + $width)} {
    place_decap $row $end
  }
  incr index
}
global_connect
set area [expr {$placed * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
puts [format "\[stage\] decap grid: %d sg13g2_decap_8 cells, %.0f um2, one every %s um of row, half that in %d rows at an edge" \
  $placed $area $::env(DECAP_GRID_PITCH) $edge_rows]
