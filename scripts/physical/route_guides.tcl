# Usage: ODB=routed.odb WINDOW="x1 y1 x2 y2" OUT=guides.txt openroad -no_init -exit scripts/physical/route_guides.tcl
# Writes the global router's guides that touch the window (um): net, layer, box in um.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(WINDOW) {expr {round($value * $dbu)}}] x1 y1 x2 y2
set out [open $::env(OUT) w]
set count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
      continue
    }
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$guide getLayer] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr count
  }
}
close $out
if {$count == 0} {
  error "no guides in the window"
}
puts "GUIDES $count"
