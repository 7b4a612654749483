# B0's figures on its new wires and its report, sourced by flow/eco_route.tcl once the routed and
# filled database is written. flow/b0_eco.tcl left the figures from before the ECO and the counts
# of its changes in b0_eco_figures.tcl.
source $::env(FLOW_DIR)/b0_modes.tcl
source $::env(RESULTS_DIR)/b0_eco_figures.tcl
incr rerouted [llength $extra]

read_mode func
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# figures on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/b0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/b0_eco.spef
}
foreach mode {shift func} {
  dict set after $mode [mode_figures $mode]
}

set report [open $::env(REPORTS_DIR)/b0_eco.txt w]
puts $report [format "%-42s %12s %12s" "" before after]
foreach mode {func shift} {
  foreach name $figure_names old [dict get $before $mode] new [dict get $after $mode] {
    puts $report [format "%-42s %12s %12s" "$mode, $name" $old $new]
  }
}
puts $report ""
foreach {label value} [list "cells added" $added "hold buffers among them" $hold_buffers "cells resized" $resized \
    "cells moved" [format "%d of %d (%.2f%%)" $moved $start_count [expr {100.0 * $moved / $start_count}]] \
    "nets rerouted" $rerouted "clock-tree cells held by dont_touch" $held] {
  puts $report [format "%-42s %s" $label $value]
}
puts $report ""
puts $report "Limits are the SDCs' of B0. Setup and hold slack are the worst over the slow and fast corners."
close $report
