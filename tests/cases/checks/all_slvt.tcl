# Moves every LVT and RVT standard cell to its SLVT twin.
read_db $::env(DATABASE)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr count
    }
  }
}
puts "moved $count cells to SLVT"
write_db $::env(OUTPUT)
