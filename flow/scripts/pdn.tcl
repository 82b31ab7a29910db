# Fireworm core power grid

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 2_2_scan

# Join the cell and SRAM supply pins to the core's nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place each Metal5 strap midway between two rails
# A via stack from a rail to TopMetal1 then passes beside every strap.
set row_height 3.78
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
set strap_offset [expr {$row_height / 2.0}]
set strap_spacing [expr {3 * $row_height - $strap_width}]

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset [expr {$::env(TOP_STRAP_PITCH) / 4.0}] \
  -spacing [expr {$::env(TOP_STRAP_PITCH) / 2.0 - $::env(TOP_STRAP_WIDTH)}]
# Join the rails to TopMetal1 through two columns of vias
# A full stack under each 5 um strap takes every upright track of Metal2 and
# Metal4 beneath it at each rail, a fifth of the strips' north-to-south
# capacity, where all such wiring must run. Two columns keep 4 um of it
# free under each strap, at a drop far below the core's 1% share.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grids
# The SRAMs' supply pins stand upright on Metal4 and reach the pin edge, and
# the rest of their Metal4 is obstructed, so a signal from a channel can only
# reach a Metal5 track over a bank by a Metal5 jog across the pin edge. Each
# orientation of each SRAM therefore gets its own strap offset, which leaves
# the first 9 um inside the pin edge free of straps and puts VDD nearest it,
# and the core grid keeps 3 um clear outside every SRAM edge. Straps
# 0.89 um inside the edge of an upright SRAM leave Metal4 shorts to VDD and
# VSS there.
set pin_edge_clearance 9.0
set sram_grids [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_grids [list [$inst getMaster] [$inst getOrient]] [$inst getName]
  }
}
dict for {key instances} $sram_grids {
  lassign $key master orient
  set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set nearest [expr {$pin_edge_clearance + $strap_width / 2.0}]
  switch $orient {
    R0 { set offset $nearest }
    MX { set offset [expr {fmod($height - $nearest, $strap_pitch)}] }
    default { error "no SRAM grid for [$master getName] in orientation $orient" }
  }
  set grid sram_[$master getName]_$orient
  define_pdn_grid -name $grid -macro -instances $instances -voltage_domains CORE \
    -grid_over_boundary -halo {0 3 0 3}
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset $offset -spacing $strap_spacing -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# Stop on a grid in pieces
# The cells are not placed yet, so they are checked after legalization.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "$net is not in one piece"
  }
}

save_stage 2_3_pdn
