set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel bank 0 turned away from the channel
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 0]]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus LOCKED

# s_ch_tvalid moved to the north edge on M4
set pin [lindex [[$block findBTerm s_ch_tvalid] getBPins] 0]
set layer [[ord::get_db_tech] findLayer M4]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer [expr {60 * $dbu}] [expr {$top - 48}] [expr {60 * $dbu + 48}] $top

# scan chain 0 cut behind scan_in[0]
foreach iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
