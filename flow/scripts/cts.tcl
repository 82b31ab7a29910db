# Fireworm core clock trees

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 4_1_scan
read_constraints
areas_init

# Lift the placement fences
# The trees put about 13,000 um2 of buffers into some channels, which takes
# a fence past 92% and leaves the legalizer without sites (DPL-0017). The
# logic stays where the fences put it, and the tree cells take the nearest
# free sites wherever they are.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Tree settings
# Liberty allows a fanout of 8 on every net, clocks included, and a branch
# longer than the buffer distance gets repeaters. A pad buffer adds about
# 0.13 ns at the slow corner once a chain of them is legalized (0.11 to
# 0.21 ns along a chain of 16), a repeater on a branch about 0.18 ns. The
# SRAM branch is hung for a lead of 0.90 ns, and each leaf is then padded
# until its latest capture register leads by at most 0.90 ns, inside the
# 0.6 to 1.0 ns window. No pad can bring the region memories earlier,
# because the branch reaches their leaf at 2.52 ns however early it is hung
# and their capture registers clock 0.57 to 0.69 ns later.
set fanout 8
set buffer_distance 200
set leaf_master [$db findMaster sg13g2_buf_8]
set trunk_master [$db findMaster sg13g2_buf_16]
set pad_master [$db findMaster sg13g2_buf_2]
set pad_unit 0.13
set repeater_delay 0.18
set gate_span 250
set leaf_span 300
set sram_lead 0.90
set lead_high 0.90

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [list [micron [lindex $found 1]] [micron [lindex $found 2]]]
  }
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Make a clock buffer that drives a new net
proc make_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base $name
  set copy 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr copy]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::tree_buffers $inst
  return $inst
}

proc output_net {inst} {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no clock output"
}

# Connect a load to a driver, with repeaters on a long branch
# The branch follows the path that a wire between the two areas must take,
# out of a channel through its mouth and along a strip, and its repeaters
# stand on that path.
proc connect_branch {driver load name} {
  lassign [pin_location [$driver findITerm X]] x0 y0
  lassign [pin_location $load] x1 y1
  set length [path_length [area_path $x0 $y0 $x1 $y1]]
  set steps [expr {int(ceil($length / $::buffer_distance)) - 1}]
  set net [output_net $driver]
  set step 0
  foreach place [repeater_places $x0 $y0 $x1 $y1 $steps] {
    incr step
    set repeater [make_buffer $::trunk_master "${name}_r$step" {*}$place]
    [$repeater findITerm A] connect $net
    set net [output_net $repeater]
  }
  $load disconnect
  $load connect $net
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Split items {x y ...} into parts of equal count by halving the longer side
proc split_items {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * $first / double($parts))}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Plan a tree of equal depth over sinks {x y iterm}
# Every level splits its sinks into at most eight groups of equal count, so
# every sink is the same number of levels below the top. The longest branch
# of each level is kept, so that all branches of a level get the same count
# of repeaters.
proc plan_tree {sinks name level} {
  set count [llength $sinks]
  lassign [centroid $sinks] x y
  if {$count <= $::fanout} {
    set groups [split_by_span $sinks $::leaf_span]
    if {[llength $groups] == 1} {
      return [list $x $y $name $level $sinks]
    }
    return [plan_sparse $groups $name $level]
  }
  set depth [expr {int(ceil(log($count) / log($::fanout) - 1e-9))}]
  set parts [expr {int(ceil($count / pow($::fanout, $depth - 1)))}]
  set children {}
  set index 0
  foreach group [split_items $sinks $parts] {
    lappend children [plan_tree $group ${name}_$index [expr {$level + 1}]]
    incr index
  }
  lassign [centroid $children] x y
  foreach child $children {
    set length [expr {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y)}]
    if {![dict exists $::branch_lengths $level] || [dict get $::branch_lengths $level] < $length} {
      dict set ::branch_lengths $level $length
    }
  }
  return [list $x $y $name $level $children]
}

# Plan one node over leaves of a few sinks each
# A leaf whose sinks lie far apart, as where a domain has a few registers at
# both ends of the core, is split by span instead. Its branches are left out
# of the level's longest branch, so that they add no repeaters to the rest
# of the level; the padding below evens out the arrivals.
proc plan_sparse {groups name level} {
  set children {}
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    lappend children [list $x $y ${name}_$index [expr {$level + 1}] $group]
    incr index
  }
  if {![dict exists $::branch_lengths $level]} {
    dict set ::branch_lengths $level 0.0
  }
  lassign [centroid $children] x y
  return [list $x $y $name $level $children]
}

# Make the buffers of a planned tree, returning its top buffer
proc make_tree {node} {
  lassign $node x y name level children
  if {[llength [lindex $children 0]] == 3} {
    set buffer [make_buffer $::leaf_master $name $x $y]
    foreach sink $children {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect [output_net $buffer]
    }
    return $buffer
  }
  set buffer [make_buffer $::trunk_master $name $x $y]
  set steps [expr {int(ceil([dict get $::branch_lengths $level] / $::buffer_distance)) - 1}]
  foreach child $children {
    set top [make_tree $child]
    set net [output_net $buffer]
    lassign $child x1 y1
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {$step / double($steps + 1)}]
      set repeater [make_buffer $::trunk_master "[$top getName]_r$step" \
        [expr {$x + $share * ($x1 - $x)}] [expr {$y + $share * ($y1 - $y)}]]
      [$repeater findITerm A] connect $net
      set net [output_net $repeater]
    }
    [$top findITerm A] connect $net
  }
  return $buffer
}

# Split items {x y ...} by the area they stand in
proc split_by_area {items} {
  set by_area [dict create]
  foreach item $items {
    dict lappend by_area [area_of {*}[off_bank {*}[lrange $item 0 1]]] $item
  }
  return $by_area
}

# Grow a tree over sinks, one subtree for each area
# A subtree keeps to its area, and the top reaches a channel's subtree
# through a buffer at the channel's mouth, so no branch crosses a bank. The
# top stands in the strip that holds most sinks, beside the others' mean
# height. Subtrees of different sizes differ in depth, and the padding
# below evens out their arrivals.
proc grow_tree {sinks name} {
  set by_area [split_by_area $sinks]
  if {[dict size $by_area] == 1} {
    set ::branch_lengths [dict create]
    set plan [plan_tree $sinks $name 0]
    set top [make_tree $plan]
    return [list [lindex $plan 0] [lindex $plan 1] $top]
  }
  set west 0
  set east 0
  dict for {area members} $by_area {
    if {$area eq "W"} {
      incr west [llength $members]
    } else {
      incr east [llength $members]
    }
  }
  set mouth [expr {$west > $east ? $::areas_mouth_west : $::areas_mouth_east}]
  set entries {}
  set index 0
  dict for {area members} $by_area {
    set ::branch_lengths [dict create]
    set plan [plan_tree $members ${name}_a$index 1]
    set top [make_tree $plan]
    if {[string match C* $area]} {
      set entry [make_buffer $::trunk_master ${name}_a${index}_mouth $mouth [channel_middle $area]]
      connect_branch $entry [$top findITerm A] [$entry getName]
      set top $entry
    }
    lappend entries [list {*}[pin_location [$top findITerm A]] $top]
    incr index
  }
  set ys {}
  foreach entry $entries {
    lappend ys [lindex $entry 1]
  }
  set y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
  set top [make_buffer $::trunk_master $name $mouth $y]
  foreach entry $entries {
    connect_branch $top [[lindex $entry 2] findITerm A] [[lindex $entry 2] getName]_b
  }
  return [list $mouth $y $top]
}

# Grow a branch to macro clock pins with one leaf per channel
# Each leaf drives the two macros that face its channel, so every macro is
# two buffers below the branch's top.
proc grow_channels {pins name} {
  set channels {}
  set members {}
  set previous ""
  foreach pin [lsort -real -index 1 $pins] {
    if {$previous ne "" && [lindex $pin 1] - $previous > 100.0} {
      lappend channels $members
      set members {}
    }
    lappend members $pin
    set previous [lindex $pin 1]
  }
  lappend channels $members
  set leaves {}
  set index 0
  foreach members $channels {
    lassign [centroid $members] x y
    set leaf [make_buffer $::leaf_master ${name}_$index $x $y]
    foreach pin $members {
      [lindex $pin 2] connect [output_net $leaf]
    }
    lappend leaves [list $x $y $leaf]
    incr index
  }
  lassign [centroid $leaves] x y
  set top [make_buffer $::trunk_master $name $::areas_mouth_east $y]
  foreach leaf $leaves {
    connect_branch $top [[lindex $leaf 2] findITerm A] [[lindex $leaf 2] getName]_b
  }
  return $top
}

# Detach the clock loads of a net, sorted by kind
proc take_loads {net} {
  set loads [dict create sinks {} gates {} muxes {} macros {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
      set kind gates
    } elseif {[string match sg13g2_mux2_* [$master getName]]} {
      set kind muxes
    } else {
      set kind sinks
    }
    dict lappend loads $kind [list {*}[pin_location $iterm] $iterm]
    $iterm disconnect
  }
  return $loads
}

# Split sinks into groups no wider than a span
# Halving by count splits a small group at its middle sink, so a group of a
# few registers at both ends of the core is split into its two ends.
proc split_by_span {items span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width <= $span || [llength $items] == 1} {
    return [list $items]
  }
  set groups {}
  foreach half [split_items $items 2] {
    lappend groups {*}[split_by_span $half $span]
  }
  return $groups
}

# Build the branch behind every clock gate
# A gate whose registers are spread over more than the gate span is cloned,
# one copy for each local group, because a branch across the core could not
# be hung early enough to meet the free registers. Each gate drives one
# buffer beside its group, since sg13g2_slgcp_1 is a weak driver, and that
# buffer tops a tree of the group's registers. A gate of macro clocks drives
# a buffer beside itself, which drives the branch to the macros, because the
# BIST gate would load 0.37 pF of wire directly (0.30 pF allowed).
set tree_buffers {}
set gate_trees [dict create]
set gate_count 0
set clone_count 0
set gate_groups {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set loads [take_loads $gated]
  if {[llength [dict get $loads gates]] > 0 || [llength [dict get $loads muxes]] > 0} {
    error "clock gate [$inst getName] drives another gate or mux"
  }
  $gated setSigType CLOCK
  if {[llength [dict get $loads macros]] > 0} {
    # Move the gate to its branch's top at the east mouth, beside the core
    # tree's top. Where the placer leaves it, its branch runs 1.2 mm to the
    # top, and the macros' A_BIST_CLK comes 1.4 ns after the registers that
    # launch the BIST address, write and read enables, which fails hold at
    # the region memories. The functional A_CLK leads those registers.
    set top [grow_channels [dict get $loads macros] clkbuf_gate$gate_count]
    lassign [pin_location [$top findITerm A]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set driver [make_buffer $::leaf_master clkbuf_gate${gate_count}_driver $x $y]
    [$driver findITerm A] connect $gated
    connect_branch $driver [$top findITerm A] clkbuf_gate${gate_count}_branch
    dict set gate_trees $inst $top
    incr gate_count
    continue
  }
  set groups {}
  dict for {area members} [split_by_area [dict get $loads sinks]] {
    lappend groups {*}[split_by_span $members $gate_span]
  }
  set copy $inst
  foreach group $groups {
    if {$copy eq ""} {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$clone_count"]
      incr clone_count
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$copy getName]_gclk"]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
    }
    lassign [centroid $group] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 2] connect $gated
    }
    lappend gate_groups [list $copy $group]
    set copy ""
  }
}

# Repair the enable nets of the cloned gates, then legalize
# test_mode is set free, as in the earlier repairs, so that scan_en is
# repaired too.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -match_cell_footprint
set_case_analysis 0 [get_ports test_mode]
global_connect
detailed_placement

# Legalize the tree cells with the logic
proc legalize_tree {} {
  global_connect
  detailed_placement
}

foreach gate_group $gate_groups {
  lassign $gate_group copy group
  set top [lindex [grow_tree $group clkbuf_gate$gate_count] 2]
  [$top findITerm A] connect [[$copy findITerm GCLK] getNet]
  dict set gate_trees $copy $top
  incr gate_count
}
puts "\[stage\] built the branches of $gate_count clock gates, $clone_count of them cloned"

# Take the rst_n synchronizers off the core clock
# rst_n is timed against the edge at the core's core_clk pin, and both pins
# are at the south end of the east strip. The synchronizers stand beside
# them on the root buffer's net, clocked about 0.2 ns after the pin, so that
# rst_n meets their removal and recovery checks without a tree's worth of
# hold buffers. Their outputs then need hold delay on a few nets only.
proc take_reset_syncs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && [regexp {^u_(staging|core)_reset_sync\.} $name]} {
      lappend found $iterm
      $iterm disconnect
    }
  }
  if {[llength $found] == 0} {
    error "no rst_n synchronizer found on core_clk"
  }
  return $found
}

proc hang_reset_syncs {iterms root} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$block getCoreArea] yMin] + round(4 * $dbu)}]
  set net [output_net $root]
  foreach iterm $iterms {
    [$iterm getInst] setLocation $x $y
    $iterm connect $net
  }
  # Move the gates that drive only the synchronizers' RESET_B with them
  # Left where the registers were placed, such a gate drives 0.5 pF back to
  # the pin, with a slew of 4 ns at RESET_B and a recovery time of 2 ns.
  set moved 0
  foreach iterm $iterms {
    set reset [[$iterm getInst] findITerm RESET_B]
    set driver ""
    foreach other [[$reset getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      continue
    }
    set only_syncs 1
    foreach other [[$reset getNet] getITerms] {
      if {![$other isOutputSignal] && ![regexp {^u_(staging|core)_reset_sync\.} [[$other getInst] getName]]} {
        set only_syncs 0
      }
    }
    if {$only_syncs} {
      $driver setLocation $x $y
      incr moved
    }
  }
  puts "\[stage\] hung [llength $iterms] rst_n synchronizer registers on the core root, moved $moved reset gates with them"
  local_rst_n $iterms $x $y
}

# Count the inversions from the rst_n pin to a net through buffers and
# inverters, or return -1 for a net that other logic drives
proc rst_n_parity {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "rst_n"} {
      return 0
    }
  }
  if {$depth > 8} {
    return -1
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return -1
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_inv_* $master]} {
    set inversion 1
  } elseif {[string match sg13g2_buf_* $master]} {
    set inversion 0
  } else {
    return -1
  }
  set parity [rst_n_parity [[$driver findITerm A] getNet] [expr {$depth + 1}]]
  if {$parity < 0} {
    return -1
  }
  return [expr {($parity + $inversion) % 2}]
}

# Feed the synchronizers and their reset gates from rst_n at its pin
# rst_n's buffers and its inverter stand where the rest of its loads are,
# at the north end, and through them rst_n would run 2.4 mm north and back
# to the moved gates and miss its recovery check. Each input that carries
# rst_n or its inverse gets a cell of its own beside the pin instead.
proc local_rst_n {iterms x y} {
  set block [ord::get_db_block]
  set pin_net [[$block findBTerm rst_n] getNet]
  set inputs {}
  foreach iterm $iterms {
    set reset [[$iterm getInst] findITerm RESET_B]
    set driver ""
    foreach other [[$reset getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [lindex [$driver getLocation] 0] == $x && [lindex [$driver getLocation] 1] == $y} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [lsearch -exact $inputs $input] < 0} {
          lappend inputs $input
        }
      }
    } else {
      lappend inputs $reset
    }
  }
  set local(0) ""
  set local(1) ""
  set count 0
  foreach input $inputs {
    set net [$input getNet]
    if {$net eq $pin_net} {
      continue
    }
    set parity [rst_n_parity $net 0]
    if {$parity < 0} {
      continue
    }
    if {$local($parity) eq ""} {
      set master [expr {$parity ? "sg13g2_inv_2" : "sg13g2_buf_2"}]
      set name [expr {$parity ? "rst_n_local_inverse" : "rst_n_local"}]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set local($parity) [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect $pin_net
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $local($parity)
        }
      }
    }
    $input disconnect
    $input connect $local($parity)
    incr count
  }
  puts "\[stage\] fed $count synchronizer reset inputs from rst_n at its pin"
}

# Give every leaf that clocks only spare flops a register of the design
# The spare flops stay sinks of the tree, because nearly every leaf is full
# and joining them to leaves with room hangs them on long wires or breaks
# the fanout limit. A leaf of spare flops alone would clock no register of
# the design (check-decap-spares), so it trades one of them for the nearest
# register of a leaf that clocks two or more. No leaf's load count changes.
proc mix_spare_leaves {} {
  set is_spare {iterm {regexp {^spare_\d+_flop$} [[$iterm getInst] getName]}}
  set spare_only {}
  set donors {}
  foreach inst $::tree_buffers {
    if {[$inst getMaster] ne $::leaf_master || ![string match clkbuf_core_* [$inst getName]]} {
      continue
    }
    set spares {}
    set registers {}
    foreach load [[output_net $inst] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      if {[apply $is_spare $load]} {
        lappend spares $load
      } else {
        lappend registers $load
      }
    }
    if {[llength $registers] == 0 && [llength $spares] > 0} {
      lappend spare_only [list $inst [lindex $spares 0]]
    } elseif {[llength $registers] >= 2} {
      foreach register $registers {
        lappend donors $register
      }
    }
  }
  set farthest 0.0
  foreach entry $spare_only {
    lassign $entry leaf spare
    lassign [pin_location [$leaf findITerm X]] x y
    set best ""
    set best_distance Inf
    foreach register $donors {
      lassign [pin_location $register] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register to trade for the spare flops of [$leaf getName]"
    }
    set donors [lsearch -all -inline -not -exact $donors $best]
    set spare_net [$spare getNet]
    set register_net [$best getNet]
    $spare disconnect
    $best disconnect
    $spare connect $register_net
    $best connect $spare_net
    set farthest [expr {max($farthest, $best_distance)}]
  }
  puts [format "\[stage\] %d leaves of spare flops alone each traded one for a register, the farthest %.0f um from its new leaf" \
    [llength $spare_only] $farthest]
}

# Build a register tree under a root net
# The root drives a chain of repeaters to the tree's top, and the loads
# that are not plain sinks are returned to be hung on the tree later.
proc build_root {root_net name {move_source 0}} {
  set loads [take_loads $root_net]
  lassign [grow_tree [dict get $loads sinks] clkbuf_$name] x y top
  if {$move_source} {
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        move_mux [$iterm getInst] $x $y
      }
    }
  }
  set driver [make_buffer $::trunk_master clkbuf_${name}_root 0 0]
  set source ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [pin_location $iterm]
    }
  }
  if {$source eq ""} {
    set pin [lindex [[lindex [$root_net getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    set source [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign $source x0 y0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $driver setLocation [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]
  [$driver findITerm A] connect $root_net
  connect_branch $driver [$top findITerm A] clkbuf_${name}_trunk
  return [list $driver $top $loads]
}

# Move a test clock mux to the top of its tree
# In test_mode the mux passes core_clk, and the ring's registers are scan
# registers at the tester's ports. Beside the ring_clk pin at the north end,
# the mux is reached from the core tree through 1,300 um of repeaters and
# drives 800 um of trunk back to its tree, and the ring's registers clock
# 2.7 ns after the core's. At its tree's top the core tree meets it early,
# and the pad clock's wire gets the repeaters instead. The link mux moves
# too, because beside the link_clk pin in the west strip it is far from both
# the core's root and its own tree's top at the east mouth, and the link's
# registers then clock 1.6 ns after the core's in shift.
proc move_mux {mux x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set input [$mux findITerm A0]
  set source ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    set net [$input getNet]
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [micron [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]]
    set y [micron [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
    set source [make_buffer $::trunk_master [$mux getName]_input $x $y]
    [$source findITerm A] connect $net
    $net setSigType CLOCK
  }
  connect_branch $source $input [$mux getName]_functional
}

# Build the register trees
# core_clk comes from its pad, the link and ring trees from their test
# clock muxes, which pass the pad clocks outside test_mode.
set core_net [[$block findBTerm core_clk] getNet]
set link_net [[[$block findInst u_link_clock_mux.mux_cell] findITerm X] getNet]
set ring_net [[[$block findInst u_ring_clock_mux.mux_cell] findITerm X] getNet]
set reset_syncs [take_reset_syncs $core_net]
lassign [build_root $core_net core] core_root core_top core_loads
mix_spare_leaves
lassign [build_root $link_net link 1] link_root link_top link_loads
lassign [build_root $ring_net ring 1] ring_root ring_top ring_loads
hang_reset_syncs $reset_syncs $core_root
puts "\[stage\] built the core, link and ring register trees"

# Build the SRAM branch
# It is hung on the core tree later, early enough for the macros to be
# clocked ahead of their channel registers.
# The region memories at the north end get a branch of their own, because
# on the pairs' branch their leaf comes at 2.52 ns however early the branch
# is hung, short of the 0.6 ns lead on their capture registers.
set bank_pins {}
set region_pins {}
foreach pin [dict get $core_loads macros] {
  if {[string match u_estimator.* [[[lindex $pin 2] getInst] getName]]} {
    lappend region_pins $pin
  } else {
    lappend bank_pins $pin
  }
}
if {[llength $region_pins] == 0 || [llength $bank_pins] == 0} {
  error "expected both region memories and tap banks among the core clock's macros"
}
set sram_top [grow_channels $bank_pins clkbuf_sram]
set region_top [grow_channels $region_pins clkbuf_region]
set sram_tops [list $sram_top $region_top]
puts "\[stage\] built the SRAM branches to [llength $bank_pins] tap banks and [llength $region_pins] region memories"

# Time the trees
# Arrivals are read at the slow corner, the latest rising edge at a pin.
proc arrival {iterm} {
  set name [string map [list "\\" ""] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrives at $name"
  }
  return [sta::time_sta_ui $latest]
}

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc is_tree_node {inst} {
  return [expr {[string match clk* [$inst getName]] || [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}]
}

# List the register and latch clock pins below a tree node
proc node_sinks {inst} {
  set found {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_tree_node $load]} {
      lappend found {*}[node_sinks $load]
    } elseif {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# List the clock pins below a node that no gate or hung branch feeds
proc free_sinks {inst} {
  set found {}
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clkbuf_hang_* [$load getName]]} {
      continue
    }
    if {[string match clk* [$load getName]]} {
      lappend found {*}[free_sinks $load]
    } elseif {[[$load getMaster] isSequential] && ![[$load getMaster] isBlock] \
      && [[$load getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      lappend found $iterm
    }
  }
  return $found
}

proc arrivals {iterms} {
  set values {}
  foreach iterm $iterms {
    lappend values [arrival $iterm]
  }
  return $values
}

proc macro_pins {inst} {
  set found {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    } elseif {![$iterm isOutputSignal] && [is_tree_node [$iterm getInst]]} {
      lappend found {*}[macro_pins [$iterm getInst]]
    }
  }
  return $found
}

# Hang a load on the tree buffer whose arrival suits it
# A buffer of its own beside the tree buffer isolates the tree from the
# load's branch. The load's own delay to its sinks is added, and so is that
# of the buffers on its branch. The tree buffer that brings the load closest
# to the target without passing it wins, and a shorter branch wins a near
# tie. No tree buffer takes more than two such branches, and no leaf takes
# any, since the padding that evens out a node's sinks would then leave the
# leaf's own registers early.
proc hang {iterm candidates delay target} {
  set ranked [rank_candidates $iterm $candidates $delay $target]
  return [hang_on $iterm [lindex $ranked 0 1]]
}

# Rank the tree buffers that can take a load, best first
# Each entry is the estimate's score and the buffer.
proc rank_candidates {iterm candidates delay target {roomy {}}} {
  unhang $iterm
  lassign [pin_location $iterm] x y
  set ranked {}
  set refused {}
  foreach buffer $candidates {
    set loads [lsearch -all -inline -not -exact [[output_net $buffer] getITerms] [$buffer findITerm X]]
    set branches 0
    set drives_sinks 0
    foreach load $loads {
      set load_inst [$load getInst]
      if {[string match clkbuf_hang_* [$load_inst getName]]} {
        incr branches
      } elseif {[[$load_inst getMaster] isSequential] && ![is_tree_node $load_inst]} {
        set drives_sinks 1
      }
    }
    set branch_limit [expr {[lsearch -exact $roomy $buffer] >= 0 ? 4 : 2}]
    if {[llength $loads] >= $::fanout || $branches >= $branch_limit || $drives_sinks} {
      lappend refused "[$buffer getName]: [llength $loads] loads, $branches branches, sinks $drives_sinks"
      continue
    }
    lassign [pin_location [$buffer findITerm X]] bx by
    set buffer_area [area_of {*}[off_bank $bx $by]]
    if {[string match C* $buffer_area] && $buffer_area ne [area_of {*}[off_bank $x $y]]} {
      lappend refused "[$buffer getName]: in $buffer_area"
      continue
    }
    set distance [path_length [area_path $bx $by $x $y]]
    set stages [expr {max(0, int(ceil($distance / $::buffer_distance)) - 1) + 1}]
    set miss [expr {$target - [arrival [$buffer findITerm X]] - $stages * $::repeater_delay - $delay}]
    set score [expr {($miss >= -0.03 ? $miss : 10.0 - $miss) + $distance * 0.0002}]
    lappend ranked [list $score $buffer]
  }
  if {[llength $ranked] == 0} {
    error "no tree buffer of [llength $candidates] candidates can take [[$iterm getInst] getName]: [join $refused {; }]"
  }
  return [lsort -real -index 0 $ranked]
}

# Hang a load on a tree buffer, through a buffer of its own
proc hang_on {iterm best} {
  unhang $iterm
  lassign [pin_location [$best findITerm X]] bx by
  set name clkbuf_hang_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set isolation [make_buffer $::trunk_master $name $bx $by]
  [$isolation findITerm A] connect [output_net $best]
  connect_branch $isolation $iterm $name
  return $best
}

# Take a load off the tree, with the repeaters of an earlier hanging
proc unhang {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match clkbuf_hang_* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    set ::tree_buffers [lsearch -all -inline -not -exact $::tree_buffers $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc tree_candidates {prefix} {
  set found {}
  foreach inst $::tree_buffers {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Hang the clock gates, test clock muxes and macro branches
# The macro branches are hung 0.7 ns earlier than their lead asks, and
# each channel's leaf is padded to the lead afterwards.
# Each is first hung with a guess of its delay, which is then measured, and
# hung again where its sinks meet the tree's target, the 90th percentile
# of the arrivals at the registers that hang on the tree itself.
set link_mux [$block findInst u_link_clock_mux.mux_cell]
set ring_mux [$block findInst u_ring_clock_mux.mux_cell]
set out_mux [$block findInst u_out_framer.u_out_clock_mux.mux_cell]
set out_port [[$block findBTerm out_clk] getNet]
# Hang the test clock muxes and the SRAM branch first
# They need the earliest points of the core tree. Gates hung before them
# take the trunk's free branches, which leaves the ring mux and the ring's
# registers about 1.3 ns late in shift.
set hangings {}
foreach {tree loads} [list core $core_loads link $link_loads ring $ring_loads] {
  foreach mux [dict get $loads muxes] {
    lappend hangings [list $tree mux [lindex $mux 2]]
  }
}
foreach top $sram_tops {
  lappend hangings [list core sram [$top findITerm A]]
}
# The gates of macro clocks come next, since they too take the trunk, then
# the gates of port registers, which must clock near their tree's mean. Hung
# among the rest, the link capture registers' gate finds only a leaf's
# branch free and clocks them about 0.9 ns after the link's mean.
proc clocks_port_registers {inst} {
  foreach clock_pin [node_sinks $inst] {
    set data [[$clock_pin getInst] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set net [$data getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
          return 1
        }
      }
    }
  }
  return 0
}
# Hang the gates of port registers farthest from their tree's top first,
# since few early nodes can reach them. In the trees' order, the link
# capture registers' gates nearer the top take the root's branches, and the
# farthest (_41376_ at the west edge, 2,560 um from the link tree's top)
# clocks its registers too late after the port registers' mean.
foreach order {macro port other} {
  set found {}
  foreach {tree loads} [list core $core_loads link $link_loads ring $ring_loads] {
    lassign [pin_location [[set ${tree}_top] findITerm A]] top_x top_y
    foreach gate [dict get $loads gates] {
      set iterm [lindex $gate 2]
      set inst [$iterm getInst]
      if {[llength [macro_pins $inst]] > 0} {
        set kind macro
      } elseif {[clocks_port_registers $inst]} {
        set kind port
      } else {
        set kind other
      }
      if {$kind eq $order} {
        lassign [pin_location $iterm] x y
        lappend found [list [path_length [area_path $top_x $top_y $x $y]] [list $tree gate $iterm]]
      }
    }
  }
  if {$order eq "port"} {
    set found [lsort -real -decreasing -index 0 $found]
  }
  foreach entry $found {
    lappend hangings [lindex $entry 1]
  }
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc hang_delay {kind iterm} {
  set inst [$iterm getInst]
  set start [arrival $iterm]
  switch $kind {
    gate {
      set sinks [node_sinks $inst]
      if {[llength $sinks] == 0} {
        return [expr {[mean [arrivals [macro_pins $inst]]] - $start}]
      }
      return [expr {[mean [arrivals $sinks]] - $start}]
    }
    sram {
      return [expr {[mean [arrivals [macro_pins $inst]]] - $start}]
    }
    mux {
      # The mux's sinks are timed through its functional input A0
      set functional [$inst findITerm A0]
      if {$inst eq $::out_mux} {
        set through [expr {[arrival [$inst findITerm X]] - [arrival $functional]}]
        return [expr {$through + 0.05}]
      }
      set tree [expr {$inst eq $::link_mux ? $::link_root : $::ring_root}]
      return [expr {[mean [arrivals [node_sinks $tree]]] - [arrival $functional]}]
    }
  }
}

# Hang a port register's gate where its registers' mean comes nearest
# the target
# The estimate's repeater delay is an average, and a branch that crosses
# the bank column gets its repeaters only at the crossing's ends. The link
# capture registers at the west edge (y = 370 to 680 um) hang 1,000 um or
# more from every link tree buffer. There the estimate ties a branch from
# the east strip's node (1,000 um away) with one from the tree's root
# (2,560 um away), and the shorter clocks the registers more than the
# allowed 0.5 ns after the link port registers' mean. The estimate's best
# few are therefore each hung in turn and timed, and the one whose
# registers' mean comes nearest the target without passing it wins, as in
# the estimate's own score. The tree's root and its driver are always among
# them, and each may take four such branches rather than two, because the
# root drives no sinks of its own to be evened out and its first two
# branches go to gates nearer the root.
set port_gate_trials 6
proc hang_port_gate {iterm candidates delay target roots} {
  set ranked [rank_candidates $iterm $candidates $delay $target $roots]
  set trials [lrange $ranked 0 [expr {$::port_gate_trials - 1}]]
  foreach root $roots {
    set root_entry [lsearch -inline -index 1 -exact $ranked $root]
    if {$root_entry ne "" && [lsearch -exact $trials $root_entry] < 0} {
      lappend trials $root_entry
    }
  }
  set gate [$iterm getInst]
  set best ""
  set best_score Inf
  set tried {}
  foreach entry $trials {
    set buffer [lindex $entry 1]
    hang_on $iterm $buffer
    retime
    set sinks [node_sinks $gate]
    if {[llength $sinks] == 0} {
      set sinks [macro_pins $gate]
    }
    set mean [mean [arrivals $sinks]]
    set miss [expr {$target - $mean}]
    set score [expr {$miss >= -0.03 ? $miss : 10.0 - $miss}]
    lappend tried [format "%s %.3f" [$buffer getName] $mean]
    if {$score < $best_score} {
      set best $buffer
      set best_score $score
    }
  }
  hang_on $iterm $best
  puts [format "\[stage\] port gate %s hung on %s, target %.3f ns; tried %s" [$gate getName] [$best getName] \
    $target [join $tried {, }]]
  return $best
}

set_propagated_clock [all_clocks]
foreach pass {guess measured} {
  retime
  foreach tree {core link ring} {
    set free [arrivals [free_sinks [set ${tree}_root]]]
    dict set targets $tree [percentile $free 0.9]
    dict set port_targets $tree [mean $free]
  }
  foreach hanging $hangings {
    lassign $hanging tree kind iterm
    set target [dict get $targets $tree]

    # Hang the gates of port registers at the mean arrival instead
    # Port skew is measured from the port registers' mean, and at the 90th
    # percentile the link capture registers' gate comes too late after it.
    set port_gate [expr {$kind eq "gate" && [clocks_port_registers [$iterm getInst]]}]
    if {$port_gate} {
      set target [dict get $port_targets $tree]
    }
    if {$pass eq "guess"} {
      set delay 0.5
    } else {
      set delay [hang_delay $kind $iterm]
    }
    if {$kind eq "sram" || [string match u_mbist.* [[$iterm getInst] getName]]} {
      set target [expr {$target - $sram_lead - 0.7}]
    }
    dict set delays [[$iterm getInst] getName] $delay

    # Hang the test clock muxes and the SRAM branch on the trunk or the top
    # The padding below is sized by each node's own sinks, so a branch hung
    # under an early subtree's entry is delayed with it (the ring mux, hung
    # at 1.4 ns, comes out at 2.4 ns behind the pads of its entry).
    # A port register's gate may also hang on the trunk, since every node
    # near the link capture registers is full and their gate would otherwise
    # hang after the mean on a long chain of repeaters.
    set candidates [tree_candidates clkbuf_$tree]
    if {$kind eq "sram" || ($kind eq "mux" && $tree eq "core") \
      || ($kind eq "gate" && [llength [macro_pins [$iterm getInst]]] > 0)} {
      set candidates [concat [tree_candidates clkbuf_${tree}_trunk] [list [$block findInst clkbuf_$tree]]]
    } elseif {$port_gate} {
      set candidates [concat [tree_candidates clkbuf_${tree}_trunk] [list [$block findInst clkbuf_$tree]] $candidates]
    }
    if {$port_gate && $pass eq "measured"} {
      hang_port_gate $iterm $candidates $delay $target \
        [list [$block findInst clkbuf_$tree] [$block findInst clkbuf_${tree}_root]]
    } else {
      hang $iterm $candidates $delay $target
    }
  }
  puts [format "\[stage\] hung %d gates, muxes and branches (%s delays), targets core %.3f, link %.3f, ring %.3f ns" \
    [llength $hangings] $pass [dict get $targets core] [dict get $targets link] [dict get $targets ring]]
}

# Put a chain of pad buffers in front of a clock input
proc insert_pads {iterm count} {
  lassign [pin_location $iterm] x y
  set net [$iterm getNet]
  for {set step 0} {$step < $count} {incr step} {
    set pad [make_buffer $::pad_master clkpad_$::pad_count $x $y]
    incr ::pad_count
    [$pad findITerm A] connect $net
    set net [output_net $pad]
  }
  $iterm disconnect
  $iterm connect $net
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

# Order the nodes of a tree by depth
proc tree_levels {root} {
  set levels {}
  set level [list $root]
  while {[llength $level] > 0} {
    lappend levels $level
    set next {}
    foreach inst $level {
      foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_tree_node $load] && ![string match clkbuf_sram* [$load getName]] \
          && ![string match u_mbist.* [$load getName]]} {
          lappend next $load
        }
      }
    }
    set level $next
  }
  return $levels
}

# Legalize the trees before they are padded
# Buffers stand at the centres of their sinks, some on macros, and move
# once legalized, so the arrivals are read again after it.
legalize_tree

# Pad the early branches
# The target is taken again from the free registers once legalized. Going
# down from the root, each node is delayed by what its latest sink lacks of
# the target, and a leaf by what its sinks lack on average, so no sink is
# pushed past the target.
set pad_count 0
retime
foreach tree {core link ring} {
  dict set targets $tree [percentile [arrivals [free_sinks [set ${tree}_root]]] 0.9]
}
set tolerance 0.06
foreach tree {core link ring} {
  set target [dict get $targets $tree]
  set levels [tree_levels [set ${tree}_root]]
  foreach level [lrange $levels 1 end] {
    retime
    foreach inst $level {
      if {[string match clkpad_* [$inst getName]]} {
        continue
      }
      set sinks [node_sinks $inst]
      if {[llength $sinks] == 0} {
        continue
      }
      set values [arrivals $sinks]
      set leaf [expr {[llength $sinks] == [llength [[output_net $inst] getITerms]] - 1}]
      if {$leaf} {
        set lack [expr {$target - [mean $values]}]
        set count [expr {int(round($lack / $pad_unit))}]
      } else {
        set lack [expr {$target - [tcl::mathfunc::max {*}$values]}]
        set count [expr {int(floor($lack / $pad_unit))}]
      }
      if {$lack > $tolerance && $count > 0} {
        insert_pads [input_of $inst] $count
      }
    }
  }
  puts [format "\[stage\] %s tree padded to %.3f ns, %d pad buffers so far" $tree $target $pad_count]
}

# Legalize the pads
legalize_tree
check_placement -verbose
retime

# Set each macro pair's lead on its channel registers
# The channel registers are those between the pair's pin edges and within
# the macros' width. A leaf whose macros lead by more than the target is
# padded, and a BIST clock leaf is padded to its macros' A_CLK.
retime
set core_sinks [node_sinks $core_root]
set bist_gate [$block findInst u_mbist.u_bist_clock_gate.gate_cell]
set bist_top [dict get $gate_trees $bist_gate]
proc channel_registers {macros sinks} {
  set ys {}
  set x_low Inf
  set x_high -Inf
  foreach pin $macros {
    set box [[$pin getInst] getBBox]
    lappend ys [lindex [pin_location $pin] 1]
    set x_low [expr {min($x_low, [micron [$box xMin]])}]
    set x_high [expr {max($x_high, [micron [$box xMax]])}]
  }
  set y_low [expr {[tcl::mathfunc::min {*}$ys] - 4.0}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + 4.0}]
  set found {}
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      lappend found $sink
    }
  }
  return $found
}
proc channel_leaves {top} {
  set found {}
  foreach inst $::tree_buffers {
    if {[regexp "^[$top getName]_\\d+\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
# The lead is read on each macro's capture registers, those whose D pin
# takes its read data directly or through buffers, as check-clock-tree
# reads it. Read on the registers beside the macros, the padding can leave
# a pair's banks at the 1.0 ns limit on their capture registers. A leaf is
# padded until its latest capture register leads by no more than lead_high.
proc capture_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[capture_clock_pins [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set leads {}
foreach leaf [concat [channel_leaves $sram_top] [channel_leaves $region_top]] {
  set macros [macro_pins $leaf]
  set registers {}
  foreach pin $macros {
    foreach iterm [[$pin getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend registers {*}[capture_clock_pins [$iterm getNet]]
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no capture registers found for [$leaf getName]"
  }
  set lead [expr {[tcl::mathfunc::max {*}[arrivals $registers]] - [tcl::mathfunc::min {*}[arrivals $macros]]}]
  set count [expr {int(ceil(($lead - $lead_high) / $pad_unit))}]
  if {$count > 0} {
    insert_pads [$leaf findITerm A] $count
  }
}
retime
foreach leaf [channel_leaves $bist_top] {
  set bist_pins [macro_pins $leaf]
  set clock_pins {}
  foreach pin $bist_pins {
    lappend clock_pins [[$pin getInst] findITerm A_CLK]
  }
  set lack [expr {[mean [arrivals $clock_pins]] - [mean [arrivals $bist_pins]]}]
  set count [expr {int(round($lack / $pad_unit))}]
  if {$count > 0} {
    insert_pads [$leaf findITerm A] $count
  }
}
puts "\[stage\] macro branches padded, $pad_count pad buffers in all"

# Legalize the macro pads
legalize_tree
check_placement -verbose
retime

# Check every clock net's fanout
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] - 1 > $fanout} {
    error "clock net [$net getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
  }
}

save_stage 4_2_cts

# Report the trees at both corners
# Insertion delay and skew are over the registers and latches of each
# clock, clock gates left out. The lead is each macro's A_CLK ahead of the
# mean of its channel registers.
proc corner_arrival {iterm corner} {
  set name [string map [list "\\" ""] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latest ""
  set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
set report [open $reports/4_2_clock.rpt w]
foreach corner {slow fast} {
  foreach {clock top} [list core_clk $core_root link_clk $link_root ring_clk $ring_root] {
    set values {}
    foreach sink [node_sinks $top] {
      lappend values [corner_arrival $sink $corner]
    }
    set line [format "\[stage\] %s %s: %d sinks, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $corner $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $line
    puts $report $line
  }
  set leads {}
  foreach leaf [concat [channel_leaves $sram_top] [channel_leaves $region_top]] {
    set macros [macro_pins $leaf]
    set channel {}
    foreach sink [channel_registers $macros $core_sinks] {
      lappend channel [corner_arrival $sink $corner]
    }
    foreach pin $macros {
      lappend leads [expr {[mean $channel] - [corner_arrival $pin $corner]}]
    }
  }
  set line [format "\[stage\] %s SRAM lead on the channel registers %.3f to %.3f ns" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  puts $line
  puts $report $line
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_2_clock.rpt
puts "\[stage\] wrote reports/4_2_clock.rpt"
