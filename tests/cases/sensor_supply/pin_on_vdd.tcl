# The top's database with the sensor's VDD_SENSOR pin moved onto VDD.
# scripts/sensor_supply/check.tcl must fail on it.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    set pin [$inst findITerm VDD_SENSOR]
    $pin disconnect
    $pin connect [$block findNet VDD]
    incr moved
  }
}
if {$moved != 1} {
  error "found $moved sensors"
}
write_db $::env(CHECK_ODB)
