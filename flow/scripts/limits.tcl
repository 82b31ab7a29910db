# Pins at or near their slew, capacitance and fanout limits
# report_check_types -violators leaves out a pin that breaks its limit by
# less than OpenSTA's fixed tolerance, which in farads is about 1 fF: an
# SRAM output at 64.8 fF against 64 fF was not listed, and sign-off counts
# it. So the worst pins of each check are listed without that filter, and
# each row's slack is judged here. Below zero the pin breaks its limit.
# Below a share of its limit (the margin) it is near it, and the ECO repairs
# it too, because routing the nets beside it anew moves its load and slew
# by a fraction of that. Fanout has no margin, since it counts whole loads.
set ::limit_margin 0.02

# Returns a list of {check pin limit value slack} for every pin whose slack
# is under the margin, worst first within each check.
proc limit_rows {} {
  set rows {}
  foreach check {slew capacitance fanout} {
    set count 200
    while {1} {
      sta::redirect_string_begin
      report_check_types -max_$check -max_count $count -digits 6
      set text [sta::redirect_string_end]
      set found {}
      set listed 0
      set last_slack ""
      foreach line [split $text \n] {
        if {![regexp {\((VIOLATED|MET)\)$} $line]} {
          continue
        }
        incr listed
        # The fanout report leaves the slack column empty
        set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}
        if {![regexp "^(\\S+)\\s+($number)\\s+($number)\\s+(?:($number)\\s+)?\\((VIOLATED|MET)\\)\$" \
            $line -> pin limit value slack verdict]} {
          error "unparsed line in the max $check report: $line"
        }
        if {$slack eq ""} {
          if {$check ne "fanout"} {
            error "no slack in the max $check report: $line"
          }
          set slack [expr {$limit - $value}]
        }
        if {($verdict eq "VIOLATED") != ($slack < 0.0)} {
          error "max $check report: verdict $verdict with slack $slack at $pin"
        }
        set margin [expr {$check eq "fanout" ? 0.0 : $::limit_margin * $limit}]
        if {$slack < $margin} {
          lappend found [list $check $pin $limit $value $slack]
        }
        set last_slack $slack
        set last_margin $margin
      }
      # A list that the count cut short while its last pin was still near the
      # limit is asked for again, longer
      if {$listed < $count || $last_slack >= $last_margin} {
        break
      }
      set count [expr {$count * 4}]
    }
    set rows [concat $rows $found]
  }
  return $rows
}
