read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# CELLS BY CLASS
# Fill and decap have no signal pins and count in no share, and taps count as cells, as in
# sign-off's utilization. Spare cells are counted as cells and also on their own.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[string match spare_* [$inst getName]]} {
    set class spare
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } elseif {$signals == 0} {
    set class fill
  } else {
    set class logic
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts "CELL $class [$master getName] $size"
}

puts "AREA core [area [$block getCoreArea]] die [area [$block getDieArea]]"
puts "CELLS DONE"
