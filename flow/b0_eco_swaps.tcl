# B0's last repair, on its routed and filled database: threshold swaps alone, which change no wire
# and move no cell (flow/vt_swap.tcl). The first session's repairs were sized on estimated wires
# (flow/b0_eco.tcl), and the routed wires can leave a few pins over the transition limit and a few
# paths short of setup. Here the extracted wires of flow/b0_eco_after.tcl are read, the driver of
# each pin within B0_SWAP_SLEW_MARGIN ps of its transition limit and then the slowest cell of each
# path within B0_SWAP_SETUP_MARGIN ps of its setup requirement are made faster, and
# the database is written again as 6_1_fill.odb. Clock-tree cells and registers are never swapped,
# and no swap is made where the cell's output has hold slack of B0_SWAP_HOLD_GUARD ps or less.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/b0_eco.spef
}
source $::env(FLOW_DIR)/b0_modes.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
set guard $::env(B0_SWAP_HOLD_GUARD)

# the drivers of clock nets (the frozen tree)
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tree [[$iterm getInst] getName] 1
      }
    }
  }
}

# the driver of a pin's net, or NULL for a port or an undriven net
proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return NULL
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# pins whose transition slack is under 'margin' ps, with their transition
proc slew_pins_under {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 5000
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] && $slack < $margin} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

# Transition repair by swaps: the driver of each pin with less than 'margin' ps of transition slack
# is made faster, which raises its drive, one step a pass. Returns the swaps.
proc vt_repair_slew {tree margin guard max_passes} {
  set swapped {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set violators [slew_pins_under $margin]
    set this_pass {}
    dict for {pin slew} $violators {
      set driver [net_driver $pin]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set driver_pin [$inst getName]/[[$driver getMTerm] getName]
      if {[dict exists $tree [$inst getName]] || [$master isSequential] || [dict exists $this_pass [$inst getName]]
          || [vt_step $master faster] eq "" || [get_property [get_pins $driver_pin] slack_min] <= $guard} {
        continue
      }
      dict set this_pass [$inst getName] [$master getName]
    }
    dict for {name old} $this_pass {
      set inst [[ord::get_db_block] findInst $name]
      vt_swap $inst [vt_step [$inst getMaster] faster]
      lappend swapped [list $name $old [[$inst getMaster] getName]]
    }
    puts "transition swaps, pass $pass: [dict size $violators] pins under $margin ps of slack, [dict size $this_pass] drivers swapped"
    if {[dict size $this_pass] == 0} {
      break
    }
  }
  return $swapped
}

foreach mode {shift func} {
  dict set before $mode [mode_figures $mode]
}
read_mode func
set swaps [vt_repair_slew $tree $::env(B0_SWAP_SLEW_MARGIN) $guard 3]
lappend swaps {*}[vt_repair_setup $::env(B0_SWAP_SETUP_MARGIN) $guard 20]
foreach mode {shift func} {
  dict set after $mode [mode_figures $mode]
}

set report [open $::env(REPORTS_DIR)/b0_eco_swaps.txt w]
puts $report "Threshold swaps on B0's routed database (flow/b0_eco_swaps.tcl), on the extracted wires"
puts $report ""
puts $report [format "%-42s %12s %12s" "" "routed" "swapped"]
foreach mode {func shift} {
  foreach name $figure_names old [dict get $before $mode] new [dict get $after $mode] {
    puts $report [format "%-42s %12s %12s" "$mode, $name" $old $new]
  }
}
puts $report ""
puts $report "[llength $swaps] cells swapped (cell, from, to):"
foreach swap $swaps {
  puts $report "  [join $swap]"
}
read_mode func
dict for {pin slew} [slew_violators] {
  puts $report "  left over the limit: $pin $slew ps"
}
close $report
puts "B0 swaps: [llength $swaps] cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
