# Fireworm core global placement

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 2_3_pdn
read_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fix the decap grid, then fence every unit into its part of the floorplan
source [file join $::env(PROJECT_ROOT) flow scripts decap_grid.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts regions.tcl]

# Spread the cells with timing weights on the critical nets
# The repairs made for the timing weights are undone. Kept, they belong to
# no group, and the placer adds their area to the first region's density
# (a target of 5 there), which makes the placement diverge.
# The first timing-driven round comes while the weight lanes' cells still
# stand heaped in their boxes' middles, and buffering a lane's weight net
# there stops the placer (RSZ-2008, wire step options empty). The nets
# that a lane's cells drive keep their buffers out of the placer's virtual
# repair and are weighted as they stand; the repairs after placement see
# them as any other net.
set lane_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![string match lane* [$group getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend lane_nets $net
    }
  }
}
puts "\[stage\] [llength $lane_nets] nets of the weight lanes kept from the placer's buffering"
global_placement -density $::env(PLACE_DENSITY) -timing_driven -keep_resize_below_overflow 0
foreach net $lane_nets {
  $net setDoNotTouch 0
}

# Open the weight lanes' boxes and place again from the seed
# Each lane stays in one piece where its box put it, and the east logic
# fills in around it. The second placement starts from the first without
# an initial placement (-incremental skips a design whose cells are all
# placed), and is routability-driven, so that it spreads the cells where
# the estimated routes crowd. Routability-driven from the start, without a
# seed, it inflates the west strip's cells until legalization finds no site
# for them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match lane* [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
global_placement -density $::env(PLACE_DENSITY) -skip_initial_place -timing_driven -routability_driven -keep_resize_below_overflow 0
puts "\[stage\] global placement done"

# Set each weight lane's product register beside its multiplier
# The product register feeds the saturation's 16 multiplexers and, through
# them, the lane's output register at the phase unit's input. Pulled by that
# net, the placer sets it beside the output register, up to 1.15 mm from
# the last gate of its 16 x 12 multiply, and the path then spends 1.5 ns on
# that wire. Beside the gate that drives its D input, the register leaves
# the long wire to the saturation stage, one multiplexer deep. Detailed
# placement legalizes it there.
set pulled 0
foreach inst [[ord::get_db_block] getInsts] {
  # The database escapes the brackets of a flattened name
  if {![regexp {^u_estimator\.g_lane\[\d\]\.u_weight_lane\.scaled_q\[} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  # The register's tie cells bear its name too, and follow it below
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no driver on the D input of [$inst getName]"
  }
  $inst setLocation {*}[$driver getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        [$other getInst] setLocation {*}[$driver getLocation]
      }
    }
  }
  incr pulled
}
if {$pulled != 68} {
  error "expected the 68 product registers of the four weight lanes, found $pulled"
}
puts "\[stage\] $pulled product registers set beside their multipliers"

# Free the pad registers for repair and legalization
foreach inst [dict keys [pad_registers]] {
  $inst setPlacementStatus PLACED
}

# Stop on anything the functional constraints leave untimed
check_constraints func

save_stage 3_1_global_place
