set block [ord::get_db_block]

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

# each SRAM joins the leaf net that clocks most of the registers driving it
dict for {name root} $::sram_clocks {
  set sram [$block findInst $name]
  set votes {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_net [$block findNet [get_full_name [get_nets -of_objects $start]]]
      if {[get_property $start is_register_clock] && $start_net ne "NULL" && [clock_root $start_net] eq $root} {
        dict incr votes [$start_net getName]
      }
    }
  }
  if {![dict size $votes]} {
    set leaf $root
  } else {
    set leaf [lindex [lsort -stride 2 -integer -index 1 -decreasing $votes] 0]
  }
  [$sram findITerm clk] connect [$block findNet $leaf]
  puts "sram $name clocked from $leaf"
}

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(QRD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
