# Fireworm core abstract with input gate areas

read_db $::env(CHIP_CORE_ODB)
puts "\[stage\] read [file tail $::env(CHIP_CORE_ODB)]"
set block [ord::get_db_block]

# Read the gate area of every input pin of the kit's cells and SRAMs
# A pin that lists its gate on several layers counts it once. An antenna
# diode's pin lists a diffusion area and no gate: it adds no gate, and its
# diode is left out of the abstract, which only makes the chip's check
# stricter.
set pin_area {}
set diode_pins {}
foreach lef $::env(CHIP_GATE_LEFS) {
  set file [open $lef]
  set master ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {ANTENNADIFFAREA\s+[0-9.]+} $line]} {
      dict set diode_pins $master/$pin 1
    }
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      if {![dict exists $pin_area $master/$pin] || $area > [dict get $pin_area $master/$pin]} {
        dict set pin_area $master/$pin $area
      }
    }
  }
  close $file
}

# Add up the gates behind each core input
# A gate that the LEFs give no area fails the stage, since the chip's
# antenna check would then see too little gate.
set gate_area {}
set unknown {}
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set total 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_area $key] && [dict exists $diode_pins $key]} {
      incr diodes
      continue
    }
    if {![dict exists $pin_area $key]} {
      lappend unknown "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set total [expr {$total + [dict get $pin_area $key]}]
  }
  if {$total > 0} {
    dict set gate_area [$bterm getName] $total
  }
}
if {[llength $unknown] > 0} {
  error "core inputs reach gates without an area in the LEFs: [lrange $unknown 0 9]"
}
puts "\[stage\] $diodes antenna diodes on core inputs add no gate area"

# Write the abstract with an antenna model on each input pin
set file [open $::env(CHIP_CORE_LEF_SOURCE)]
set lines [split [read $file] "\n"]
close $file
set output [open $::env(CHIP_CORE_LEF) w]
set pin ""
set annotated 0
foreach line $lines {
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin] && ![dict exists $gate_area $pin]} {
    set pin ""
  }
  puts $output $line
  if {$pin ne "" && [regexp {^\s+USE SIGNAL ;} $line]} {
    puts $output "    ANTENNAMODEL OXIDE1 ;"
    puts $output [format "      ANTENNAGATEAREA %.4f ;" [dict get $gate_area $pin]]
    incr annotated
    set pin ""
  }
}
close $output
if {$annotated != [dict size $gate_area]} {
  error "annotated $annotated of [dict size $gate_area] core inputs"
}
set smallest [lindex [lsort -real [dict values $gate_area]] 0]
puts [format "\[stage\] wrote [file tail $::env(CHIP_CORE_LEF)], gate areas on %d inputs, the smallest %.4f um2" \
  $annotated $smallest]
