# The two modes of B0 and the figures read in each, for flow/b0_eco.tcl and flow/b0_eco_after.tcl.

# Both SDCs set every figure in which the modes differ, so reading one over the other switches the
# mode. The port budgets follow the tree's arrival times, so clocks are propagated before each read.
set ::clock_tree_built 1

proc read_mode {mode} {
  set_propagated_clock [all_clocks]
  read_sdc $::env(B0_SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
}

# pins over their transition limit at any corner, with the worst transition in ps
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      if {![dict exists $pins $pin] || $slew > [dict get $pins $pin]} {
        dict set pins $pin $slew
      }
    }
  }
  return $pins
}

proc least_slew_slack {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1
  set report [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $report -> slack]} {
    error "cannot read the transition report:\n$report"
  }
  return $slack
}

proc mode_figures {mode} {
  read_mode $mode
  return [list [dict size [slew_violators]] [format %.1f [least_slew_slack]] \
    [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    [sta::endpoint_violation_count min]]
}

set figure_names {"pins over the transition limit" "least transition slack (ps)" "worst setup slack (ps)"
  "worst hold slack (ps)" "hold endpoints under zero"}
