# Moves channel bank 0's SRAM up by one row and swaps the first clock buffer to its SLVT twin.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set sram [$block findInst {g_chan_bank\[0\].u_bank.u_ram}]
lassign [$sram getLocation] x y
set status [$sram getPlacementStatus]
set site [[lindex [$block getRows] 0] getSite]
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + [$site getHeight]}]
$sram setPlacementStatus $status
puts "[$sram getName] moved by one row"

set buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF.*_L$} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [[$iterm getInst] getName]
      }
    }
  }
}
set buffer [$block findInst [lindex [lsort -dictionary $buffers] 0]]
set twin [regsub {_L$} [[$buffer getMaster] getName] _SL]
$buffer swapMaster [[ord::get_db] findMaster $twin]
puts "[$buffer getName] swapped to $twin"
write_db $::env(OUTPUT)
