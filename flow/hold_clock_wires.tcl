# While an ECO routes, the clock nets keep their wires: each becomes a special net whose shapes stand
# as special wires, which the router neither moves nor reroutes, and its own wire is set aside. Its
# global-route guides go, since the router stops (DRT-0218) on guides of a net that it cannot route.
# Afterwards the wire goes back on the net unchanged.
proc hold_clock_wires {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "clock nets held with their wires: [llength $held]"
  clear_pin_access
  return $held
}

# The router stores the access points that it chose (a catalog per cell master, an index per
# instance). With the clock nets special, the catalog read from the routed database crashed the
# router while it wrote its access points back (signal 11 in odb::dbITerm::setAccessPoint), after it
# had routed to 0 violations. The catalog is cleared, so that the router computes pin access for
# every instance afresh, as it does on a placed database; no shape changes.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set highest -1
  foreach inst [$block getInsts] {
    set highest [expr {max($highest, [$inst getPinAccessIdx])}]
  }
  if {$highest >= 16} {
    error "pin access index $highest: the catalog has more entries than clear_pin_access clears"
  }
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        # one entry per placement pattern of the master; the highest index in use is checked above
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
        incr pins
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  puts "pin access catalog cleared: [dict size $masters] masters, $pins pins, highest index $highest"
}

proc release_clock_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}
