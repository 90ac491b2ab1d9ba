set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
source flow/lef.tcl
source flow/liberty.tcl

read_verilog $build/synth.v
link_design $level
set block [ord::get_db_block]

# OUTLINE
# The die is the level's box, and the core sits one margin inside it on the site grid.
set site_width 0.054
set row_height 0.270
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core_box core_left core_bottom core_right core_top

# Pins of the given patterns, in that order and by name within a pattern, on one edge from the
# position start (um along the edge) in steps of pitch routing tracks. Edges left and right take
# M4 pins, bottom and top M5 pins, each centered on a track.
proc place_pin_row {patterns edge start step} {
  global block die_width die_height
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "no pin matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  if {$edge in {left right}} {
    lassign {M4 0.048 0.012} layer pitch offset
  } else {
    lassign {M5 0.048 0.012} layer pitch offset
  }
  set length 0.240
  set track [expr {round(($start - $offset) / $pitch)}]
  foreach name $names {
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      left { place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $along] -pin_size [list $length 0.024] }
      right { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $length / 2}] $along] -pin_size [list $length 0.024] }
      bottom { place_pin -pin_name $name -layer $layer -location [list $along [expr {$length / 2}]] -pin_size [list 0.024 $length] }
      top { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - $length / 2}]] -pin_size [list 0.024 $length] }
    }
    incr track $step
  }
  return [llength $names]
}
