# A placed top whose M1 to M4 obstructions over the sensor stop 0.14 um short of the halo's west
# edge, as they did when their edges were rounded inward to global-routing cells.
# scripts/check_floorplan.tcl must fail on it.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set shift [expr {round(0.14 * [$block getDbUnitsPerMicron])}]
set narrowed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[lsearch {M1 M2 M3 M4} [$layer getName]] >= 0} {
    lappend narrowed [list $layer [expr {[$box xMin] + $shift}] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
foreach keep $narrowed {
  lassign $keep layer x1 y1 x2 y2
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}
write_db $::env(CHECK_ODB)
