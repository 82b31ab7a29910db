# Fireworm core extraction

# Extract the routed layout
# Extraction rewrites the wires that it reads and drops the router's
# patches, so it runs in a session of its own, which saves nothing.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(EXTRACT_SPEF)
write_spef $spef.spef

# Scale a copy for each corner
# The kit has one set of extraction rules. Sign-off scales their
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and
# each copy does the same through its capacitance unit.
set file [open $spef.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "no capacitance unit of 1 PF in $spef.spef"
  }
  set file [open ${spef}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
puts "\[stage\] wrote [file tail $spef].spef and its copies for slow, typ and fast"
