# A final database in which RVT and LVT cells are swapped for their SLVT twins until SLVT makes
# 40% of the standard cells. scripts/check_slvt.sh must fail on it.
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set cells 0
set slvt 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  incr cells
  if {$flavor eq "SL"} {
    incr slvt
  } elseif {[$db findMaster ${stem}SL] ne "NULL"} {
    lappend others [list $inst [$db findMaster ${stem}SL]]
  }
}

foreach pair $others {
  if {$slvt >= 0.4 * $cells} {
    break
  }
  lassign $pair inst master
  $inst swapMaster $master
  incr slvt
}
puts "SLVT $slvt of $cells cells"
write_db $::env(CHECK_ODB)
