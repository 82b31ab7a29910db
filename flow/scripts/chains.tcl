# Remove chains of rebuffer cells
# With buffering, repair_timing strings single-fanout buffers on side paths,
# which then sit on the critical path once legalized (up to 30 buf_1 cells
# in a row on a CORDIC stage). Each rebuffer that drives only another
# buffer goes. The caller repairs setup again by sizing.
proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [[[$inst findITerm X] getNet] getITerms]
    if {[llength $loads] != 2} {
      continue
    }
    foreach iterm $loads {
      if {[$iterm getInst] ne $inst && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend chain [$inst getName]
      }
    }
  }
  if {[llength $chain] > 0} {
    remove_buffers {*}[get_cells $chain]
  }
  puts "\[stage\] removed [llength $chain] chained rebuffer cells"
  return [llength $chain]
}
