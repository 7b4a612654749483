# Adds buffers named as the flow's hold buffers, worth 10% of the standard-cell area.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isBlock]} {
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(0.1 * $area / ([$master getWidth] * [$master getHeight])) + 1}]
for {set index 900000} {$index < 900000 + $count} {incr index} {
  odb::dbInst_create $block $master hold$index
}
puts "added $count hold buffers"
write_db $::env(OUTPUT)
