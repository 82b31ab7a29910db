# The limit listing of flow/scripts/limits.tcl on three buffers of 0.3 pF
# limit: u_over loaded 0.5 fF over it, u_near 3 fF under it (inside the 2%
# margin of 6 fF), u_clear 30 fF under it. The listing must give u_over as
# over its limit and u_near as near it, and leave out u_clear. The check
# also shows that report_check_types -violators misses u_over, which is why
# the listing reads the report without that filter.
read_liberty $::env(CELL_LIB)
read_verilog [file join $::env(CASE_DIR) two_buffers.v]
link_design two_buffers
set_load 0.3005 [get_ports over]
set_load 0.297 [get_ports near]
set_load 0.27 [get_ports clear]
source [file join $::env(PROJECT_ROOT) flow scripts limits.tcl]
# A margin given here stands in for the listing's own, for the faulty run
if {[info exists ::env(LIMITS_MARGIN)]} {
  set ::limit_margin $::env(LIMITS_MARGIN)
}
set failures 0
set found [dict create]
foreach row [limit_rows] {
  lassign $row check pin limit value slack
  if {$check eq "capacitance"} {
    dict set found $pin $slack
  }
}
foreach {pin expect} {u_over/X over u_near/X near u_clear/X absent} {
  if {$expect eq "absent"} {
    set ok [expr {![dict exists $found $pin]}]
  } elseif {![dict exists $found $pin]} {
    set ok 0
  } elseif {$expect eq "over"} {
    set ok [expr {[dict get $found $pin] < 0.0}]
  } else {
    set ok [expr {[dict get $found $pin] >= 0.0}]
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $pin: expected $expect, listed [expr {[dict exists $found $pin] ? "with slack [dict get $found $pin] pF" : "not at all"}]"
  if {!$ok} {
    incr failures
  }
}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
puts "note  report_check_types -violators lists [regexp -all {\(VIOLATED\)} $violators] pins over the capacitance limit"
if {$failures > 0} {
  puts "limits check: $failures failed"
  exit 1
}
puts "limits check: every pin listed as expected"
