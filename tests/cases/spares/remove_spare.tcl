# A final database with one spare inverter of cluster 0 removed. scripts/spares/list.tcl must fail
# on it.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_0_inv1]
if {$inst eq "NULL"} {
  error "spare_0_inv1 not found"
}
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(CHECK_ODB)
