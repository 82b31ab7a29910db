# Fireworm core constraints of the routed layout, one mode a session

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
open_stage 6_final
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Write the mode as one file
# Reading the mode resolves the sourced files and picks each budget's
# reference pin on the routed clock trees, so the written file needs neither
# the constraint folder nor the procedures that it sources.
set target [file join $::env(BUILD_DIR) 6_final_$mode.sdc]
write_sdc -no_timestamp $target.body
set body [open $target.body]
set text [read $body]
close $body
file delete $target.body
set out [open $target w]
puts $out "# fireworm_core, mode $mode"
puts $out "# Written by write_sdc from constraints/fireworm_core/$mode.sdc on 6_final.odb."
puts $out "# The reason for each exception is given in that file."
puts -nonewline $out $text
close $out
puts "\[stage\] wrote [file tail $target]"
