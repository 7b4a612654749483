global_connect
set ::cells_legalised 1
source $::env(FLOW_DIR)/check_supply.tcl

# setup repair on the placed netlist, then placed timing at the slow corner, worst endpoints
# grouped by the unit that holds them
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_worst_slack -max > $reports/3_placed_wns.txt
report_tns >> $reports/3_placed_wns.txt
report_worst_slack -min >> $reports/3_placed_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/3_placed_paths.txt

set by_unit {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint .] 0]
  set slack [get_property $path slack]
  if {![dict exists $by_unit $unit] || $slack < [lindex [dict get $by_unit $unit] 0]} {
    dict set by_unit $unit [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
  }
  dict incr count $unit
}
set out [open $reports/3_placed_units.txt w]
puts $out [format "%-24s %9s %9s  %s" unit "wns (ps)" endpoints "worst path"]
foreach {unit worst} [lsort -stride 2 -real -index {1 0} $by_unit] {
  lassign $worst slack endpoint startpoint
  puts $out [format "%-24s %9.1f %9d  %s -> %s" $unit $slack [dict get $count $unit] $startpoint $endpoint]
}
close $out
