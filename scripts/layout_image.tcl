# Usage: LEVEL=mlsd_engine_partition IMAGE=runs/x.svg [ODB=...] openroad -no_init -exit scripts/layout_image.tcl
# Draws build/LEVEL/placed.odb, or ODB, as an SVG (convert makes the PNG): standard cells by
# threshold voltage, macros, placement blockages, pins, and spare cells and revision ties on top.
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/placed.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {800.0 / [$die dx]}]
set width [expr {round([$die dx] * $scale)}]
set height [expr {round([$die dy] * $scale)}]

proc rect {box color} {
  global scale die svg
  set x [expr {([$box xMin] - [$die xMin]) * $scale}]
  set y [expr {([$die yMax] - [$box yMax]) * $scale}]
  puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} \
    $x $y [expr {max(0.5, ([$box xMax] - [$box xMin]) * $scale)}] [expr {max(0.5, ([$box yMax] - [$box yMin]) * $scale)}] $color]
}

set svg [open $::env(IMAGE) w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $svg "<rect width=\"$width\" height=\"$height\" fill=\"#ffffff\" stroke=\"#000000\"/>"

# CELLS AND MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} {
    continue
  } elseif {[$master isBlock]} {
    rect [$inst getBBox] "#3060b0"
  } elseif {[string match *_SL $name]} {
    rect [$inst getBBox] "#d04040"
  } elseif {[string match *_L $name]} {
    rect [$inst getBBox] "#e0a030"
  } else {
    rect [$inst getBBox] "#a0a0a0"
  }
}

# BLOCKAGES AND PINS
foreach blockage [$block getBlockages] {
  rect [$blockage getBBox] "#60c060"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    rect [$pin getBBox] "#000000"
  }
}
# SPARES AND REVISION TIES
# drawn six pixels wide with an outline, so that every cluster shows at this scale
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set color "#d000d0"
  } elseif {[string match u_revision* $name]} {
    set color "#00a0a0"
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] - [$die xMin]) * $scale}]
  set y [expr {([$die yMax] - [$box yMax]) * $scale}]
  puts $svg [format {<rect x="%.1f" y="%.1f" width="6" height="6" fill="%s" stroke="#000000" stroke-width="0.5"/>} $x $y $color]
}
puts $svg "</svg>"
close $svg
