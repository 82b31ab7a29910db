# Fireworm core hand-off netlists

read_db [file join $::env(BUILD_DIR) 6_final.odb]
puts "\[stage\] read 6_final.odb"
set target $::env(HANDOFF_CORE)

# Write the netlist without and with supply pins
# Both keep the antenna diodes, which the SPEF names. Fill cells hold no
# device, and decap cells no signal pin.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} [file join $target fireworm_core.v]
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} [file join $target fireworm_core_pg.v]
puts "\[stage\] wrote fireworm_core.v and fireworm_core_pg.v"
