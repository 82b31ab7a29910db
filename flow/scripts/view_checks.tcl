# Setup and hold values of the core's inputs, with and without the derates
#
# write_timing_model leaves the SDC's timing derates out of the setup and
# hold arcs that it writes for the inputs: on pass F16 the fast view's hold
# arc of ring_din read the same with the derates as with none, 0.12 ns
# better than the flat timing of the chip. The chip's timing derates each
# arc of the view as a cell delay, which serves the clock-to-output arcs,
# but a check arc is a difference of a clock and a data delay and is not
# derated. So each check arc is timed here again: every input is launched
# at 0 ns from the edge at the port of the clock that the arc names, and
# the worst path from its rising and its falling edge to a register of that
# clock gives the arc's value, once with the derates off, which must match
# the model, and once with them on, which replaces it
# (view_derates.py). Clock uncertainty is set to zero, since the model
# leaves it to the chip, which adds its own.
#
#   hold  = -(worst hold slack)
#   setup = period - (worst setup slack)
#
# The session reads the views' constraints without their input delays:
# unset_input_delay on a delay with a reference pin crashed OpenSTA.

source [file join $::env(PROJECT_ROOT) flow scripts load.tcl]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "time one corner a session, not $corner"
}
open_stage 6_final
set ::clock_tree_built 1
set views_sdc [file join $::env(BUILD_DIR) fireworm_core_views.sdc]
set free_sdc [file join $::env(BUILD_DIR) fireworm_core_views_no_input_delay_$corner.sdc]
set file [open $views_sdc]
set text [read $file]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[string match "set_input_delay *" $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "no input delay in $views_sdc"
}
set file [open $free_sdc w]
puts $file [join $kept \n]
close $file
sta::redirect_string_begin
set failed [catch {read_sdc $free_sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed || [regexp {WARNING|Warning} $output]} {
  error "constraints of the checks: $message"
}
set_propagated_clock [all_clocks]
read_spef [file join $::env(BUILD_DIR) 6_final_$corner.spef]

proc check_value_table {file} {
  # The clocks whose source is an input port of the same name
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      lappend clocks $name
    }
  }
  if {[llength $clocks] == 0} {
    error "no clock on an input port"
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clocks && $name ne "test_mode"} {
      lappend inputs $name
    }
  }
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]

  # First with the derates of the constraints as read, then with none
  set values [dict create]
  foreach derates {on off} {
    if {$derates eq "off"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    foreach clock $clocks {
      set period [get_property [get_clocks $clock] period]
      set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $inputs]
      foreach port $inputs {
        foreach edge {rise fall} {
          foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
              set pin [$path_end pin]
              if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
                continue
              }
              set slack [sta::time_sta_ui [$path_end slack]]
              if {$worst eq "" || $slack < $worst} {
                set worst $slack
              }
            }
            if {$worst ne ""} {
              dict set values [list $port $clock $check $edge] $derates \
                [expr {$check eq "hold" ? -$worst : $period - $worst}]
            }
          }
        }
      }
    }
  }
  set out [open $file w]
  puts $out "# port clock check edge no_derate derated (ns), written by flow/scripts/view_checks.tcl"
  dict for {key pair} $values {
    if {![dict exists $pair on] || ![dict exists $pair off]} {
      error "check $key timed with one derate setting only"
    }
    puts $out [format "%s %s %s %s %.5f %.5f" {*}$key [dict get $pair off] [dict get $pair on]]
  }
  close $out
  puts "\[stage\] timed [dict size $values] input checks with and without the derates"
}

check_value_table [file join $::env(BUILD_DIR) fireworm_core_${corner}_checks.txt]
