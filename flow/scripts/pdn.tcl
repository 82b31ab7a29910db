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
# A full stack under each 5 um strap took every upright track of Metal2 and
# Metal4 beneath it at each rail, a fifth of the strips' north-to-south
# capacity, where all such wiring must run. Two columns keep 4 um of it
# free under each strap, at a drop far below the core's 1% share.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' supply pins stand upright on Metal4. Metal5 straps at the core
# pitch cross them, at least one of each net over the 38.8 um of VDD! pins.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Stop on a grid in pieces
# The cells are not placed yet, so they are checked after legalization.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "$net is not in one piece"
  }
}

save_stage 2_3_pdn
