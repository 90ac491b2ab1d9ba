# A final database with unplaced BUFx16f cells added, 10% of the core's area, so that utilization
# lies above the level's limit. scripts/physical/utilization.sh must fail on it.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr {0.1 * double([$core dx]) * [$core dy]}]
set each [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil($wanted / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master added_buffer_$index
}
puts "$count buffers added"
write_db $::env(CHECK_ODB)
