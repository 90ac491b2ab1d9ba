source flow/outline.tcl

# SRAMS
# Each engine keeps its ping-pong pair in its own half, flush with the outer edge and pins facing
# inward: engine 0 in the west half (MY, pins east), engine 1 in the east half (R0, pins west).
# The pairs sit at mid-height with a gap for the hold buffers of their pins.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four 64x28 SRAMs, found [llength $srams]"
}

set sram_width 14.630
set sram_height 6.000
set pair_gap [expr {round(10.0 / $row_height) * $row_height}]
set pair_bottom [expr {$core_bottom + round(($core_height - 2 * $sram_height - $pair_gap) / 2 / $row_height) * $row_height}]
set pair_rows [list $pair_bottom [expr {$pair_bottom + $sram_height + $pair_gap}]]

foreach name $srams {
  regexp {engine\\?\[(\d+)\\?\].*ram\\?\[(\d+)} $name -> engine bank
  set y [lindex $pair_rows $bank]
  if {$engine == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# Every signal pin is on the south edge of this frame, which faces the horizontal channel in all
# four copies. The field ends pin_corner_clearance short of the corner nearest the die center: in
# the last routed top, four fields reached that corner, where every net that passes the sensor
# climbs to M6, and detailed routing left its violations there. Pins stand six tracks apart. The
# clock comes first from the corner, then the feed and the results, which are the nets that cross
# the center (the east copies' feed and the west copies' results), then control and scan.
set field_start [expr {$die_width - $pin_corner_clearance}]
set placed [place_pin_row {clk} bottom $field_start -6]
incr placed [place_pin_row {
  feed_valid feed_engine* feed_first feed_tail feed_side* feed_data*
  result_valid* result_first* result_llr* status_busy*
  partition_index* rst_n
  scan_en scan_in* scan_out*
} bottom [expr {$field_start - 0.288}] -6]
if {$placed != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
  error "pin rows hold $placed of the signal pins"
}

# TAPS
# The SRAMs are not a whole number of rows tall, and above the upper pair the first row's rail lay
# 28 nm outside the SRAM grid's halo, too close for a via to the straps of either grid. Fed only
# from the middle of the partition, its 17 um stubs over the SRAMs dropped 0.88% of VSS in
# sign-off. Rows now keep half a row more from the SRAMs in height.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [dict get $macro_halo fakeram7_64x28] \
  -halo_width_y [expr {[dict get $macro_halo fakeram7_64x28] + $row_height / 2}]

report_design_area
write_db $build/floorplan.odb
