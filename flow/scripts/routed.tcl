# Routed layout procedures

# Extract a saved layout as sign-off does
# Sign-off's own extraction of the layout is read, so that the checks and
# repairs on the routed layout see the parasitics that sign-off judges. Its
# run ends PARTIAL, or FAIL where a net is open, and writes the parasitics
# in both cases. A copy of each corner's file goes beside the database.
proc extract {stage} {
  set out [file join $::env(BUILD_DIR) signoff_$stage]
  set log [file join $::env(BUILD_DIR) logs signoff_$stage.log]
  set failed [catch {
    exec -ignorestderr signoff run [file join $::env(PROJECT_ROOT) signoff fireworm_core.toml] \
      -D layout_odb=[file join $::env(BUILD_DIR) $stage.odb] --only parasitics --out $out \
      -j $::env(NUM_CORES) >& $log
  } message]
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp -line {^SIGNOFF \S+} $text verdict]} {
    error "sign-off gave no verdict on the parasitics of $stage ($message), see $log"
  }
  foreach corner {slow typ fast} {
    set found [glob -nocomplain [file join $out parasitics ${corner}_*.spef]]
    if {[llength $found] != 1} {
      error "sign-off wrote no $corner parasitics of $stage ($verdict), see $log"
    }
    file copy -force [lindex $found 0] [file join $::env(BUILD_DIR) ${stage}_$corner.spef]
  }
  puts "\[stage\] $stage: sign-off's parasitics, $verdict"
}

# List the nets that an extraction leaves open
# A driver whose loads the extraction reaches only in part, or not at all
# on a net with loads, stands on an open net.
proc open_nets {spef} {
  read_spef -corner [lindex $::env(CORNERS) 0] $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} $text -> bare partial]} {
    error "unparsed parasitic annotation report of $spef"
  }
  set block [ord::get_db_block]
  set found {}
  foreach {list whole} [list $bare 1 $partial 0] {
    foreach line [split $list \n] {
      if {![regexp {^ (\S+)$} $line -> pin]} {
        continue
      }
      set slash [string last / $pin]
      if {$slash < 0} {
        set port [$block findBTerm $pin]
        if {$port eq "NULL"} {
          error "no port for the driver $pin in the parasitic annotation report"
        }
        set net [$port getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
          lappend found [$net getName]
        }
        continue
      }
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string range $pin 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      }
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$term eq "NULL"} {
        error "no terminal for the driver $pin in the parasitic annotation report"
      }
      set net [$term getNet]
      if {$net eq "NULL" || ($whole && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        continue
      }
      lappend found [$net getName]
    }
  }
  return [lsort -unique $found]
}

# Write the guides in an overflowing cell again, unmarked
# Guides there come marked as congested, which stops the detailed router
# (DRT-0352). The overflow is the global route stage's own, so the guides
# are written again as they are, unmarked. Returns the count.
proc unmark_congested_guides {} {
  set unmarked 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set connected [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
      incr unmarked
    }
  }
  return $unmarked
}

# Give the global router its layers and their adjustments
# TopMetal1 is open but empty, so that Metal5 over the banks stays usable.
# On a routed layout ("routed") the router routes only the nets without
# wires, in the tracks that the wires leave, so Metal2 to Metal5 are not
# held back a second time. Held back again, the few tracks left at tap
# pair 2's and 3's channel mouths count as none, and cells overflow over
# the SRAMs' pin edges, where Metal4 holds only the SRAMs' supply pins.
proc global_route_layers {{layout placed}} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock $::env(MIN_ROUTING_LAYER)-TopMetal1
  set adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 1.0}
  if {$layout eq "routed"} {
    set adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 1.0}
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
