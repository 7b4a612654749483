set block [ord::get_db_block]
set ::sram_buffers 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Stray sinks: the builder can hang a register on a trunk buffer that also drives buffers below it
# (run a4: u_xbuf.g_column[3].entry_im[2][3] alone on clkbuf_5_16_0_array_clk, 28 ps ahead of every
# leaf at SS on the routed wires, and the earliest sink of the tree). Each such register (up to four on
# a net) moves to the leaf net below that buffer whose leaf buffer stands nearest to it, so that it is
# clocked with the leaves of its own branch.
proc clock_children {net} {
  # the clock buffers that a net drives, and the registers on it
  set buffers {}
  set registers {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set master [[$sink getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$sink getInst]
    } elseif {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} {
      lappend registers $sink
    }
  }
  return [list $buffers $registers]
}

proc leaf_nets_below {net} {
  set leaves {}
  lassign [clock_children $net] buffers registers
  foreach buffer $buffers {
    set out [[driver_of_inst $buffer] getNet]
    lassign [clock_children $out] below_buffers below_registers
    if {[llength $below_buffers] == 0 && [llength $below_registers] > 0} {
      lappend leaves [list $out $buffer]
    } else {
      lappend leaves {*}[leaf_nets_below $out]
    }
  }
  return $leaves
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock buffer [$inst getName] has no output"
}

set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_children $net] buffers registers
  # a full leaf net beside a buffer is the builder's own choice; a few registers are strays
  if {[llength $buffers] == 0 || [llength $registers] == 0 || [llength $registers] > 4} {
    continue
  }
  set leaves [leaf_nets_below $net]
  if {[llength $leaves] == 0} {
    continue
  }
  foreach sink $registers {
    lassign [[$sink getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_buffer
      lassign [$leaf_buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best leaf_net leaf_buffer
    $sink disconnect
    $sink connect $leaf_net
    incr strays
    puts "stray sink [[$sink getInst] getName]/[[$sink getMTerm] getName] moved from [$net getName] to\
      [$leaf_net getName] ([expr {$best_distance / [$block getDbUnitsPerMicron]}] um to its buffer)"
  }
}
puts "stray sinks moved to a leaf net: $strays"

# Leaf nets: clock nets that reach a register. Their buffers' inputs all arrive at about one time.
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf 0
  foreach sink [$net getITerms] {
    set sink_master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && [$sink_master isSequential] && ![string match ICG* [$sink_master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  dict set parents [$parent getName] [list [clock_root $parent] [[$driver getInst] getMaster]]
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the leaf
# buffers of its tree and reaches nearest to the pin, so that it is clocked with its registers without
# a long leaf wire.
dict for {name root} $::sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best ""
  dict for {parent_name entry} $parents {
    lassign $entry parent_root master
    if {$parent_root ne $root} {
      continue
    }
    # the net's wire already reaches each leaf buffer on it, so the new branch starts at the nearest one
    set distance ""
    foreach sink [[$block findNet $parent_name] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set location [[$sink getInst] getLocation]
      set sink_distance [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]
      if {$distance eq "" || $sink_distance < $distance} {
        set distance $sink_distance
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $parent_name
      set best_distance $distance
      set best_master $master
    }
  }
  if {$best eq ""} {
    error "no leaf buffer on the tree of $root to clock SRAM $name from"
  }
  set parent [$block findNet $best]

  set sram_box [$sram getBBox]
  set gap [$block getDbUnitsPerMicron]
  if {[$pin_box xMin] > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {[$sram_box xMax] + $gap}]
  } else {
    set x [expr {[$sram_box xMin] - $gap - [$best_master getWidth]}]
  }
  set buffer_name sram_clkbuf_[incr ::sram_buffers]
  set buffer [odb::dbInst_create $block $best_master $buffer_name]
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x [expr {[$pin_box yMin] - [$best_master getHeight]}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $clock_pin connect $net
  puts "sram $name clocked by $buffer_name from $best, [expr {$best_distance / $gap}] um away"
}
global_connect
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
estimate_parasitics -placement

# The builder balances the free-running register branch against the gated ones with delay buffers and
# overshoots (26 ps late at SS in run a1), so the tree is balanced here by threshold swaps on its
# buffers. Setup and hold repair follow, so neither slack bars a swap.
source $::env(FLOW_DIR)/vt_swap.tcl
set ::clock_spread_estimate 1
report_clock_spread slow $::env(QRD_SDC) "before balancing"
set swaps [vt_balance_clock slow $::env(QRD_SDC) $::env(CTS_SKEW_TARGET) -1e6 -1e6 25]
set report [open $::env(REPORTS_DIR)/4_clock_swaps.txt w]
foreach swap $swaps {
  puts $report [join $swap]
}
close $report
report_clock_spread slow $::env(QRD_SDC) "after [llength $swaps] swaps"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/4_pre_repair_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/4_pre_repair_paths.txt
repair_timing_helper
detailed_placement
check_placement -verbose
