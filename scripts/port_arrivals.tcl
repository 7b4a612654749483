# Clock arrivals at the registers on port paths of clk, at one corner, on a routed database: their
# mean, the earliest and the latest. A probe of the flow, not a check: it compares the flow's own
# extraction with another set of parasitics (SPEF, for example a sign-off run's parasitics/FF.spef).
# The registers are found by tracing from each port of clk's streams through combinational cells
# (inputs forwards, outputs backwards); clocks, resets, AHB and scan ports are left out.
# DATABASE, SDC and CORNER (SS, TT or FF) are needed; SPEF is optional.
source [file dirname [info script]]/kit_libs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [kit_libs $::env(CORNER)] {
  read_liberty $file
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc port_arrivals_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

proc port_arrivals_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

set registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk hclk rst_n hresetn} || [string match s_ahb_* $name] || [string match scan_* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[port_arrivals_sequential $inst]} {
        set clock_pin [port_arrivals_clock_pin $inst]
        if {$clock_pin ne ""} {
          dict set registers [$inst getName] $clock_pin
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}

# the timing graph is built by the first report
report_worst_slack -max
set arrivals {}
dict for {name iterm} $registers {
  if {[string match u_ahb_regs* $name]} {
    continue
  }
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at $name"
  }
  lappend arrivals [list $arrival $name]
}
if {[llength $arrivals] == 0} {
  error "no register found on a port path"
}
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set sorted [lsort -real -index 0 $arrivals]
puts [format "port registers %d mean %.1f min %.1f (%s) max %.1f (%s)" [llength $arrivals] $mean \
  [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1]]
