read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]

# unconnected buffers worth two points of utilization
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set count [expr {int(ceil(0.02 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
puts "$count [$master getName] added"

write_db $::env(DATABASE_OUT)
