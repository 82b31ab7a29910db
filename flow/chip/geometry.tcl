# Fireworm chip geometry

# Read the pad ring table
# Returns the rows as {edge instance offset} and the lines that could not
# be read, each as {bad line}.
proc read_pad_table {path} {
  set rows {}
  set table [open $path]
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^\s*(west|east|north|south)\s+(\S+)\s+(-?[0-9.]+)\s*$} $line -> side name offset]} {
      lappend rows [list $side $name $offset]
    } else {
      lappend rows [list bad $line]
    }
  }
  close $table
  return $rows
}

# Size the die around a core
# The height holds the core, its gap and the pad ring at both ends. The die
# is 3:2 on whole microns, and the width must then hold the core too.
proc chip_die_size {core_width core_height pad_depth} {
  set ring_depth [expr {$::env(CHIP_EDGE_OFFSET) + $pad_depth}]
  set gap $::env(CHIP_CORE_GAP)
  set unit [expr {int(ceil(($core_height + 2 * ($gap + $ring_depth)) / 3.0 - 1e-6))}]
  set die_width [expr {2.0 * $unit}]
  set die_height [expr {3.0 * $unit}]
  if {$die_width - 2 * $ring_depth < $core_width + 2 * $gap} {
    error "a 3:2 die of $die_width x $die_height um does not hold the core across"
  }
  return [list $die_width $die_height]
}

# Place the core in the ring
# It is centred in the ring with its origin on the cells' track grid.
proc chip_core_origin {die_width die_height core_width core_height pad_depth} {
  set ring_depth [expr {$::env(CHIP_EDGE_OFFSET) + $pad_depth}]
  set inner_width [expr {$die_width - 2 * $ring_depth}]
  set inner_height [expr {$die_height - 2 * $ring_depth}]
  set core_x [expr {0.48 * round(($ring_depth + ($inner_width - $core_width) / 2.0) / 0.48)}]
  set core_y [expr {0.42 * round(($ring_depth + ($inner_height - $core_height) / 2.0) / 0.42)}]
  return [list $core_x $core_y]
}

# Give a pad's centre along its edge, from the die's west or south side
# The table's offsets count from the middle of the edge's pad row, which is
# the middle of the die's side. The pads' signal pins stand at their
# centres.
proc pad_centre {side offset die_width die_height} {
  if {$side in {west east}} {
    return [expr {$die_height / 2.0 + $offset}]
  }
  return [expr {$die_width / 2.0 + $offset}]
}
