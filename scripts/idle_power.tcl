set name idle_power
proc fail {reason} {
  puts "CHECK FAIL $::name: $reason"
  exit 1
}

foreach variable {DATABASE IDLE_SAIF WORKLOAD_SAIF OUT} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "no [string tolower $variable] (set $variable)"
  }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/qrd_func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/kit_libs.tcl

if {[catch {kit_libs TT} files]} {
  fail $files
}
foreach file $files {
  read_liberty $file
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  fail "$unrouted signal nets have no routing; the check needs the routed database"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(OUT)/[file rootname [file tail $::env(DATABASE)]].spef
write_spef $spef
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# standard-cell power is the total less the SRAMs and pads
proc cell_power {saif} {
  read_saif -scope qrd_tb/qrd_tb/dut $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> power($group)]} {
      fail "cannot read the $group row of the power report:\n$report"
    }
  }
  puts [format "standard-cell power %s: %.4f mW (sequential %.4f, combinational %.4f, clock %.4f; SRAMs %.4f mW aside)" \
    [file tail $saif] [expr {1e3 * ($power(Total) - $power(Macro) - $power(Pad))}] [expr {1e3 * $power(Sequential)}] \
    [expr {1e3 * $power(Combinational)}] [expr {1e3 * $power(Clock)}] [expr {1e3 * $power(Macro)}]]
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    fail "cannot read the activity annotation:\n$annotation"
  }
  puts "annotated pins from [file tail $saif]: $annotated of [expr {$annotated + $missing}]"
  if {$annotated < 0.95 * ($annotated + $missing)} {
    fail "[file tail $saif] gives the activity of only $annotated of [expr {$annotated + $missing}] pins"
  }
  return [list [expr {$power(Total) - $power(Macro) - $power(Pad)}] $annotated]
}

lassign [cell_power $::env(WORKLOAD_SAIF)] workload workload_pins
lassign [cell_power $::env(IDLE_SAIF)] idle idle_pins
if {$idle_pins != $workload_pins} {
  fail "the runs annotated $workload_pins and $idle_pins pins"
}
if {$workload <= 0.0} {
  fail "the workload shows no standard-cell power"
}

set share [expr {100.0 * $idle / $workload}]
puts [format "FIGURE idle_power_pct %.2f" $share]
if {$share > 15.0} {
  fail [format "idle standard-cell power is %.2f%% of the workload's, above 15%%" $share]
}
puts "CHECK PASS $name"
