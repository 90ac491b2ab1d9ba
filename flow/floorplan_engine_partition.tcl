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
# four copies. The clock takes the south-east corner, nearest the die center, and results, feed,
# control and scan follow westward.
set placed [place_pin_row {clk} bottom [expr {$die_width - 2.0}] -4]
incr placed [place_pin_row {
  result_valid* result_first* result_llr* status_busy*
  feed_valid feed_engine* feed_first feed_tail feed_side* feed_data*
  config_engine_run* partition_index* rst_n
  scan_en scan_in* scan_out*
} bottom [expr {$die_width - 3.0}] -4]
if {$placed != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
  error "pin rows hold $placed of the signal pins"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [dict get $macro_halo fakeram7_64x28] -halo_width_y [dict get $macro_halo fakeram7_64x28]

report_design_area
write_db $build/floorplan.odb
