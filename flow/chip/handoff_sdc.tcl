# Fireworm chip hand-off constraints, one mode a session

source [file join $::env(PROJECT_ROOT) flow chip load.tcl]
read_liberty $::env(CHIP_IO_LIB)
read_liberty $::env(CHIP_CELL_LIB)
read_liberty $::env(CHIP_CORE_LIB_slow)
open_chip_stage 4_detail_route
set mode $::env(MODE)

# Read the mode, stopping on any warning
sta::redirect_string_begin
set failed [catch {read_sdc [file join $::env(PROJECT_ROOT) constraints fireworm_chip $mode.sdc]} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error "constraints of mode $mode: $message"
}
if {[regexp {WARNING|Warning} $output]} {
  error "constraints of mode $mode gave warnings"
}

# Write the mode as one file
set target $::env(HANDOFF_SDC)
write_sdc -no_timestamp $target.body
set body [open $target.body]
set text [read $body]
close $body
file delete $target.body
set out [open $target w]
puts $out "# fireworm_chip, mode $mode"
puts $out "# Written by write_sdc from constraints/fireworm_chip/$mode.sdc on the routed chip."
puts $out "# The reason for each exception is given in that file."
puts -nonewline $out $text
close $out
puts "\[stage\] wrote [file tail $target]"
