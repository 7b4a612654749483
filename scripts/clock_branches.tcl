# Clock arrivals at SS by branch of the clk tree: each clock gate's branch and the free-running one,
# registers and SRAM clock pins apart, without the OCV derates. Placed databases use estimated wires,
# routed ones extracted wires, or the parasitics in SPEF if that is set.
source [file dirname [info script]]/kit_libs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [kit_libs SS] {
  read_liberty $file
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set block [ord::get_db_block]
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  # another set of parasitics, for example a sign-off run's parasitics/SS.spef
  read_spef $::env(SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  # clock wires estimated on M5, as the clock-tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
unset_timing_derate

# the branch of a sink is the clock gate on its way from the root, or none
proc branch_of {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [regsub {\.u_icg$} [$inst getName] {}]
    }
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
    if {$net eq ""} {
      return free
    }
  }
}

set stats [dict create]
set names [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "SRAM" : "registers"}]
  set key "[branch_of $iterm] $kind"
  set arrival [get_property $pin arrival_max_rise]
  dict lappend stats $key $arrival
  dict lappend names $key [list $arrival [get_full_name $pin]]
}
puts [format "%-28s %7s %9s %9s %9s" branch sinks "min ps" "mean ps" "max ps"]
set all {}
foreach key [lsort [dict keys $stats]] {
  set values [dict get $stats $key]
  lappend all {*}$values
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%-28s %7d %9.1f %9.1f %9.1f" $key [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach key [lsort [dict keys $names]] {
  set sorted [lsort -real -index 0 [dict get $names $key]]
  puts [format "%s: earliest %s (%.1f ps), latest %s (%.1f ps)" $key [lindex $sorted 0 1] [lindex $sorted 0 0] \
    [lindex $sorted end 1] [lindex $sorted end 0]]
}
puts [format "spread at SS: %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
