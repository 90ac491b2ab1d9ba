# A placed engine partition with one SRAM turned to face the partition edge and moved off it.
# scripts/check_floorplan.tcl must fail on it.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation 20000 30000
    break
  }
}
write_db $::env(CHECK_ODB)
