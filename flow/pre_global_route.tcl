# scan_en is held at 0 by case analysis, so no repair so far has seen its 16,000 loads. It is freed for
# one repair of slew and capacitance and held again, because its paths are not timed in either mode.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# Each via stack from the rails to an M7 strap leaves an M3 pad as wide as the strap on every rail of
# its net, every 0.54 um, so no vertical M3 wire can run under a strap. Global routing counts a pad
# only where it crosses a gcell edge and sent M3 guides through the columns, and in run a2 the last 37
# of the router's violations were signal wires against those pads. Each column, with one track on
# either side, becomes an M3 obstruction that both routers see whole.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m3 [[ord::get_db_tech] findLayer M3]
set track [expr {round(0.036 * $dbu)}]
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set columns [lsort -unique $columns]
foreach column $columns {
  lassign $column x_min x_max
  odb::dbObstruction_create $block $m3 [expr {$x_min - $track}] [$core yMin] [expr {$x_max + $track}] [$core yMax]
}
puts "M3 obstructions under [llength $columns] M7 straps"
