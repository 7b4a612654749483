source $::env(SCRIPTS_DIR)/load.tcl
# The ECO flow writes no 6_final.sdc, so the constraints come from 6_1_fill.sdc; the modes are read
# from B0's own SDCs below.
load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_1_fill.sdc
set block [ord::get_db_block]

# A0's extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_BASE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl

source $::env(FLOW_DIR)/b0_modes.tcl

foreach mode {shift func} {
  dict set before $mode [mode_figures $mode]
  foreach name $figure_names value [dict get $before $mode] {
    puts "before the ECO, $mode: $name $value"
  }
}
foreach {pin slew} [lrange [lsort -stride 2 -index 1 -real -decreasing [slew_violators]] 0 39] {
  puts "  $pin $slew ps"
}

# frozen clock tree and registers
# Clock nets and the buffers and inverters that drive them are set dont_touch, so that no repair
# resizes or buffers them. Registers, clock gates and macros stay free, because rsz stops with
# RSZ-3006 where it has to buffer in front of a dont_touch load. Every sequential cell is made
# dont_use instead, so that no register changes size and its clock wire stays valid.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
}
set registers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend registers [$master getName]
    }
  }
}
set_dont_use $registers
puts "B0 ECO: $held clock-tree cells set dont_touch, [llength $registers] sequential cells dont_use"

# start state, to find what the repairs touch
source $::env(FLOW_DIR)/eco_steps.tcl
remove_fillers
set snapshot [eco_snapshot]
set start_cells [dict get $snapshot cells]
set start_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr start_count
  }
}

global_route -start_incremental

# Nets that the repairs create or change are estimated from their placement, and all others keep
# their extracted parasitics.
est::set_parasitics_src placement

# transition and capacitance
# repair_design sizes up the driver of each failing net first and buffers the net where that is not
# enough. The margin covers the gap between the estimated wires of new nets and their extraction.
read_mode func
repair_design -slew_margin $::env(B0_SLEW_MARGIN) -cap_margin $::env(B0_SLEW_MARGIN)

# setup, where the transition repair left a path under the margin
# The new nets are estimated from their placement, which can read a few tens of ps faster than their
# routes, so the margin is above zero.
if {[sta::worst_slack_cmd max] * 1e12 < $::env(B0_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
}

# hold in both modes, functional last
foreach mode {shift func} {
  read_mode $mode
  repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -setup_margin 0
}

# Only new and resized cells are legalised; the rest stay where they are.
eco_legalise $snapshot

# cells added, resized and moved
# A threshold swap keeps the cell's layout, so its wires stay.
source $::env(FLOW_DIR)/vt_swap.tcl
proc same_layout {old_name new_name} {
  lassign [vt_flavour $old_name] base
  lassign [vt_flavour $new_name] new_base flavour
  return [expr {$base ne "" && $base eq $new_base && [vt_twin [[ord::get_db] findMaster $old_name] $flavour] ne ""}]
}
set added 0
set hold_buffers 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    incr hold_buffers [regexp {^hold[0-9]+$} $name]
    dict set changed $name 1
    continue
  }
  lassign [dict get $start_cells $name] master location
  set new_master [[$inst getMaster] getName]
  if {$master ne $new_master} {
    incr resized
    if {![same_layout $master $new_master]} {
      dict set changed $name 1
    }
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    dict set changed $name 1
  }
}
puts [format "B0 ECO: %d cells added, %d resized, %d of %d moved (%.2f%%)" \
  $added $resized $moved $start_count [expr {100.0 * $moved / $start_count}]]

# A net loses its wires where its pins changed, or where one of its cells moved or changed layout.
set rerouted [eco_destroy_wires $snapshot $changed]
puts "B0 ECO: $rerouted nets to reroute"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_eco_congestion.rpt

# The figures so far, for the report that flow/b0_eco_after.tcl writes once the routing sessions
# (flow/eco_route.tcl) have ended.
set file [open $::env(RESULTS_DIR)/b0_eco_figures.tcl w]
foreach name {before added hold_buffers resized moved start_count rerouted held} {
  puts $file [list set $name [set $name]]
}
close $file
eco_write_unrouted b0_eco
