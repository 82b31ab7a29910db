# Fireworm core abstract views, one corner a session

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 6_final
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write one corner a session, not $corner"
}

# Read the func constraints without the pads' driving cells
# write_timing_model counts an input's driving cell into every arc from that
# input, and the clock ports' cells into every arc of the model. set_drive 0
# leaves a driving cell in place, so the model reads the func constraints as
# written on the routed layout, with the set_driving_cell lines taken out.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc [file join $::env(BUILD_DIR) fireworm_core_views.sdc]} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error "constraints of the views: $message"
}
if {[regexp {WARNING|Warning} $output]} {
  error "constraints of the views gave warnings"
}
set_propagated_clock [all_clocks]

# Write the timing model from the routed parasitics
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner has its session. The model's setup and hold arcs leave out
# the derates; view_checks.tcl and view_derates.py put them in after this
# session.
read_spef [file join $::env(BUILD_DIR) 6_final_$corner.spef]
write_timing_model -library_name fireworm_core_$corner [file join $::env(BUILD_DIR) fireworm_core_$corner.lib]
puts "\[stage\] wrote fireworm_core_$corner.lib"

# Write the physical abstract once
# Metal1 to Metal5 are blocked whole, so that the chip routes nothing over
# the core below TopMetal1.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(BUILD_DIR) fireworm_core.lef]
  puts "\[stage\] wrote fireworm_core.lef"
}
