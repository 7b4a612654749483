# Moves the clock pin of the first SRAM from its leaf net to the net of the clk port, ahead of the tree.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort -dictionary $srams] 0]]
set pin [$sram findITerm clk]
set root [[$block findBTerm clk] getNet]
puts "[$sram getName]: clock pin moved from [[$pin getNet] getName] to [$root getName]"
$pin disconnect
$pin connect $root
write_db $::env(OUTPUT)
