# The tree builder would put the SRAMs on a macro tree of their own, clocked well before their registers.
# Their clock pins are taken off now and hung on the registers' leaf nets once the tree is built.
# The prefix banks' gate clocks nothing but their SRAMs, so those stay on it and get a tree of their own.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers == 0} {
    puts "sram [$inst getName] stays on [$net getName], which clocks no register"
    continue
  }
  dict set ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}

# clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# The plan's root clock gates sit beside the clk pin, so that each gated branch starts at the root and the
# tree builder balances the branches from one point.
set clk_bterm [$block findBTerm clk]
set clk_box [[lindex [$clk_bterm getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set dbu [$block getDbUnitsPerMicron]
set gate_index 0
foreach iterm [[$clk_bterm getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # one row above the bottom of the core, side by side at the pin
  set x [expr {$clk_x + ($gate_index - 2) * 2 * $dbu}]
  set y [expr {[$core yMin] + 2 * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "root clock gate [$inst getName] placed at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  incr gate_index
}
if {$gate_index != 5} {
  error "expected the five root clock gates of the plan on the clk net, found $gate_index"
}
detailed_placement
