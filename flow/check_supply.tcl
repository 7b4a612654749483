set block [ord::get_db_block]

# every cell on both supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 20 "$open_pins supply pins are not on a supply net"
}

# cells reach the rails only once they are legalised
foreach net {VDD VSS} {
  if {[info exists ::cells_legalised] && $::cells_legalised} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
