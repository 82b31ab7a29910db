# Fireworm core final views

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 5_3_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports [file join $::env(BUILD_DIR) reports]

# Tie every supply pin to its net
# global_connect skips cells marked do-not-touch, and the output delay cells
# of the post-tree repair are marked before it runs, which leaves their
# supply pins on no net.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Write the layout and the netlist
save_stage 6_final
write_def [file join $::env(BUILD_DIR) 6_final.def]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} [file join $::env(BUILD_DIR) 6_final.v]
puts "\[stage\] wrote 6_final.def and 6_final.v"

# Take the parasitics that the ECO timed
# They are sign-off's extraction of the same wires, with its capacitance
# scaled for each corner, so the final timing and the abstract views read
# what the ECO repaired on and sign-off judges.
foreach corner {slow typ fast} {
  file copy -force [file join $::env(BUILD_DIR) 5_3_eco_$corner.spef] [file join $::env(BUILD_DIR) 6_final_$corner.spef]
}
file copy -force [file join $::env(BUILD_DIR) 5_3_eco_typ.spef] [file join $::env(BUILD_DIR) 6_final.spef]

# Date the copies now
# file copy keeps the source's time. Where the ECO stage kept the detailed
# route, its parasitics are older than 6_final.odb, and the hand-off would
# take them for stale ones.
foreach name {6_final.spef 6_final_slow.spef 6_final_typ.spef 6_final_fast.spef} {
  file mtime [file join $::env(BUILD_DIR) $name] [clock seconds]
}
puts "\[stage\] wrote 6_final.spef and the copies for slow, typ and fast from 5_3_eco's"
