source flow/outline.tcl

# SRAMS
# The two ring banks stand against the west edge, the even bank below the sample pins and the odd
# bank above them, pins facing east (MY) toward the scheduler.
set middle [expr {$die_height / 2}]
set sram_height 42.000
set sram_gap [expr {round(8.0 / $row_height) * $row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {[string match *even* [$inst getName]]} {
    set y [expr {$core_bottom + round(($middle - $sram_gap - $sram_height - $core_bottom) / $row_height) * $row_height}]
  } else {
    set y [expr {$core_bottom + round(($middle + $sram_gap - $core_bottom) / $row_height) * $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# PINS
# Samples enter at mid-height on the west edge, at the height of the horizontal channel in the
# top. The feed bus leaves at the same height on the east edge, configuration and status above
# it, clock, reset and scan below it.
set placed [place_pin_row {sample_window_start sample_valid sample_data*} left [expr {$middle - 6.3}] 4]
incr placed [place_pin_row {feed_valid feed_engine* feed_first feed_tail feed_side* feed_data*} right [expr {$middle - 6.0}] 3]
incr placed [place_pin_row {config_* status_*} right [expr {$middle + 16.0}] 4]
incr placed [place_pin_row {clk rst_n scan_en scan_in* scan_out*} right [expr {$middle - 8.0}] -4]
if {$placed != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
  error "pin rows hold $placed of the signal pins"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [dict get $macro_halo fakeram_256x64] -halo_width_y [dict get $macro_halo fakeram_256x64]

report_design_area
write_db $build/floorplan.odb
