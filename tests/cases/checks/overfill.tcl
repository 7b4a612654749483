# Adds unplaced buffers worth 10% of the core area, which takes utilisation out of its band.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.1 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master overfill_$index
}
puts "added $count [$master getName]"
write_db $::env(OUTPUT)
