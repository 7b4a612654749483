#!/usr/bin/env tclsh
# usage: tclsh scripts/check_sdc.tcl FILE
set name sdc_standard
proc fail {reason} {
  puts "CHECK FAIL $::name: $reason"
  exit 1
}

set path [lindex $argv 0]
if {$path eq "" || ![file readable $path]} {
  fail "no SDC file to read ($path)"
}
set file [open $path]
set text [read $file]
close $file

set constraints {
  create_clock create_generated_clock create_voltage_area group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
  set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition
  set_level_shifter_strategy set_level_shifter_threshold set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_dynamic_power
  set_max_fanout set_max_leakage_power set_max_time_borrow set_max_transition
  set_min_capacitance set_min_delay set_min_porosity set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_voltage set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set queries {
  all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells
  get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
}

proc record {command args} {
  incr ::count($command)
  return "$command:[llength $args]"
}

# An empty interpreter in which only the SDC commands exist, so that a Tcl command, a variable or an
# expression stops the command that holds it. list is part of SDC and joins object lists.
set sdc [interp create -safe]
$sdc eval {
  foreach variable [info globals] {
    unset $variable
  }
}
foreach command [$sdc eval {info commands}] {
  $sdc hide $command
}
foreach command [concat $constraints $queries] {
  $sdc alias $command record $command
}
$sdc alias list list

# each command on its own, with the line it starts on
set faults 0
set command ""
set number 0
set start 1
foreach line [split $text \n] {
  incr number
  if {$command eq ""} {
    set start $number
  }
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} {
    continue
  }
  if {[regexp {\{\*\}} $command]} {
    puts "line $start: Tcl argument expansion"
    incr faults
  } elseif {[catch {$sdc eval $command} message]} {
    regsub {^invalid command name} $message {not an SDC command:} message
    regsub {^can't read} $message {Tcl variable} message
    puts "line $start: $message"
    incr faults
  }
  set command ""
}
if {$command ne ""} {
  puts "line $start: command not complete at the end of the file"
  incr faults
}

set commands 0
foreach command [array names count] {
  incr commands $count($command)
}
puts "FIGURE sdc_commands $commands"
if {$faults} {
  fail "commands that are not plain SDC: $faults"
}
if {![info exists count(create_clock)]} {
  fail "no create_clock"
}
puts "CHECK PASS $name"
