# The tree builder would put the SRAMs on a macro tree of their own, clocked well before their registers.
# Their clock pins are taken off now and hung on the registers' leaf nets once the tree is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5
