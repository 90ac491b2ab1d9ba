source flow/outline.tcl

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc fix {name x y orient} {
  global block
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
lassign [master_size mlsd_engine_partition] engine_width engine_height

# SENSOR
# At the die center, upright, on the M5 track grid of its pins. Its 2 um halo takes no cells, and
# no signal routing on M1 to M4 crosses it.
lassign [master_size tv_sensor] sensor_width sensor_height
set sensor [instances_of tv_sensor]
set sensor_x [expr {round(($center_x - $sensor_width / 2) / 0.048) * 0.048}]
set sensor_y [expr {$center_y - $sensor_height / 2}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact
[$block findInst $sensor] setPlacementStatus FIRM

set sensor_halo [dict get $macro_halo tv_sensor]
set keep_out [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
# Along the vertical channel the obstruction ends on whole global-routing cells, rounded outward.
# Cut at the halo, it left a 0.1 um sliver at the end of the channel, beside the partitions'
# corners, where the global router still counted M2 to M4 tracks that detailed routing could not
# use. Across the channel it covers the halo exactly: the halo fills the channel's 12 um, so the
# obstruction meets the engine copies' abstracts with no strip between them, and the sensor's pins
# are on M5, so no route needs M1 to M4 there.
set dbu [$block getDbUnitsPerMicron]
lassign $keep_out x1 y1 x2 y2
set x1 [expr {round($x1 * $dbu)}]
set y1 [expr {round(floor($y1 / $routing_cell) * $routing_cell * $dbu)}]
set x2 [expr {round($x2 * $dbu)}]
set y2 [expr {round(ceil($y2 / $routing_cell) * $routing_cell * $dbu)}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
}

# The sensor fills the channel's height, so every net along the channel climbs to M6 at its
# sides. Repeaters placed against the halo made global routing overflow there (36 gcells,
# capacity 4 to 6), and soft blockages kept only the placer out: the timing repair's buffers
# still stood in them, and detailed routing then spent three hours on the last violations at the
# partitions' corners. The rows now end sensor_clearance beyond the halo on all four sides, so
# that the nets climb in strips free of cells. The vertical channel's rows once reached the halo
# as well. Buffers that repair put at the channels' crossing were legalized into them, and their
# nets to the horizontal channel, which only M5 and M6 over the halo can reach from there, were
# globally routed round a partition (492 and 559 ps of wire at SS). With those rows 8 um and
# then 24 um from the sensor, repair still put the feeds' and results' buffers in the arms, and
# their nets came back to the horizontal channel through the halo's side strips: 189 to 202 nets
# passed the strip east of the sensor, whose M6 holds 168 of them in the global router's count.
# The vertical channel now keeps no rows near the sensor (sensor_arm_clearance).
set row_halo_y [expr {max($sensor_halo + $sensor_arm_clearance, $sensor_y - $y1 / double($dbu), $y2 / double($dbu) - $sensor_y - $sensor_height)}]
cut_rows -halo_width_x [expr {$sensor_halo + $sensor_clearance}] -halo_width_y $row_halo_y -row_min_width 5.0

# REORDER SRAMS
# The east column holds the two 128x64 two-port SRAMs stacked about the center line, pins facing
# west (R0) toward the reorder logic. The LLR output flops keep the strip east of them.
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
set column_x [expr {$center_x + $channel / 2 + $engine_width + $side_channel}]
set regfile_x [expr {$column_x + $column_width - $regfile_width - 8.0}]
set regfile_gap 4.0
foreach name [instances_of fakeregfile_128x64] y [list \
    [expr {$center_y - $regfile_gap / 2 - $regfile_height}] \
    [expr {$center_y + $regfile_gap / 2}]] {
  fix $name $regfile_x $y R0
}

# The sensor and the SRAMs are placed ahead of the partitions, so that the rows are cut around
# them by their own 2 um halos and the slivers beside them go.
cut_rows -halo_width_x $sensor_halo -halo_width_y $sensor_halo -row_min_width 5.0

# ENGINE PARTITIONS
# Four copies around the die center, separated by the vertical and horizontal channels. Each
# copy's pin edge faces the horizontal channel and its clock corner the center: NW R0, SW MX,
# NE MY, SE R180. Copies 0 and 1 take the west half.
set west_x [expr {$center_x - $channel / 2 - $engine_width}]
set east_x [expr {$center_x + $channel / 2}]
set south_y [expr {$center_y - $channel / 2 - $engine_height}]
set north_y [expr {$center_y + $channel / 2}]
set engine_partitions [instances_of mlsd_engine_partition]
if {[llength $engine_partitions] != 4} {
  error "expected four engine partitions, found [llength $engine_partitions]"
}
foreach name $engine_partitions place [list \
    [list $west_x $north_y R0] \
    [list $west_x $south_y MX] \
    [list $east_x $north_y MY] \
    [list $east_x $south_y R180]] {
  fix $name {*}$place
}

# DISTRIBUTOR
# West of the engines, one side channel away, centered on the horizontal channel so that its
# sample and feed pins line up with it.
lassign [master_size mlsd_distributor] distributor_width distributor_height
set distributor [instances_of mlsd_distributor]
fix $distributor [expr {$west_x - $side_channel - $distributor_width}] [expr {$center_y - $distributor_height / 2}] R0

# PINS
# Samples on the west edge at the channel's height, LLRs on the east edge. APB on the north edge,
# and clock, resets and scan on the south edge, at the west side channel, which reaches the
# horizontal channel without passing the sensor. At the die's center line their 166 nets came
# down the vertical channel, which meets the horizontal channel only on M5 over the sensor's halo,
# and the global router took them, and the clock trunk, round the partitions.
set placed [place_pin_row {sample_window_start sample_valid sample_data*} left [expr {$center_y - 6.3}] 4]
incr placed [place_pin_row {llr_valid llr_data*} right [expr {$center_y - 9.3}] 4]
set side_x [expr {$west_x - $side_channel / 2}]
incr placed [place_pin_row {apb_clk apb_rst_n apb_p*} top [expr {$side_x - 7.0}] 4]
incr placed [place_pin_row {clk} bottom $side_x 4]
# The east copies' scan pins stand at the east side channel. From the west their 32 nets filled the
# M6 tracks over the sensor's east halo strip, the only way into the east half of the horizontal
# channel, with the feeds and the west copies' results.
proc bit_names {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\\\[$bit\\\]"
  }
  return $names
}
set east_scan [concat [bit_names scan_in 16 31] [bit_names scan_out 16 31]]
set west_scan [concat [bit_names scan_in 0 15] [bit_names scan_in 32 39] [bit_names scan_out 0 15] [bit_names scan_out 32 39]]
incr placed [place_pin_row [concat rst_n scan_en $west_scan] bottom [expr {$side_x + 1.0}] 4]
set east_side_x [expr {$east_x + $engine_width + $side_channel / 2}]
incr placed [place_pin_row $east_scan bottom $east_side_x 4]
if {$placed != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
  error "pin rows hold $placed of the signal pins"
}

# TAPS
# Rows stop two rows short of the partitions, so that the channels keep their width for cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

report_design_area
write_db $build/floorplan.odb
