set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    set sensor [$inst getName]
  }
}

# SUPPLY NETS
# VDD_SENSOR reaches only the sensor's own pin. VSS is shared and joined in metal.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern [string map {[ \\[ ] \\] . \\.} $sensor] -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# BUMPS
# An 11 x 5 array at about 37 x 41 um, VDD and VSS alternating, so that its middle site sits on
# the sensor at the die center and takes VDD_SENSOR. Each bump feeds the mesh at points along the
# M9 straps under its 16 um pad.
set columns 11
set rows 5
set bump_x [expr {$die_width / $columns}]
set bump_y [expr {$die_height / $rows}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {$column == $columns / 2 && $row == $rows / 2} {
      set net VDD_SENSOR
    }
    lappend bumps [list $net [expr {($column + 0.5) * $bump_x}] [expr {($row + 0.5) * $bump_y}]]
  }
}

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps in the channels as in the partitions, M7 straps across
# the die that meet the partitions' M6 supply pins, and an M8/M9 mesh. Mesh width and pitch come
# from the drop budget of the top.
set mesh_width 1.6
set mesh_pitch 8.0
# The M9 straps are placed so that a VDD_SENSOR and VSS pair lies centered on the 8 um wide sensor,
# whatever the die's width. The M8 straps start 2 um from the core.
set dbu [$block getDbUnitsPerMicron]
set sensor_box [[$block findInst $sensor] getBBox]
set sensor_center_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set mesh_offset_x [expr {fmod($sensor_center_x - $mesh_pitch / 4 - $mesh_width / 2 - $core_margin, $mesh_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset_x -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
# and its V8 arrays the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS AND SRAMS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mlsd_engine_partition mlsd_distributor}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The reorder SRAMs draw 3 mW each at the east edge, between VSS bumps 80 um apart, and fed by the
# core grid's M5 straps alone their VSS pins dropped 1.57% against the top's 1.5%. Their own M5
# and M6 straps, as dense as the partitions', carry the current from the M4 pins to the M7 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

# SENSOR
# The sensor's own M8 and M9 straps carry VDD_SENSOR from the middle bump to its M7 pins. They
# sit on the mesh's tracks, so that its VSS straps line up with the mesh's and can be joined to
# them below. The mesh stops 1 um short of the sensor, which keeps it clear of VDD_SENSOR.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells tv_sensor -halo {1 1 1 1}
set mesh_origin_x [expr {$core_margin + $mesh_offset_x}]
set mesh_origin_y [expr {$core_margin + 2.0}]
set sensor_x_offset [expr {fmod(fmod($mesh_origin_x - [$sensor_box xMin] / double($dbu), $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]
set sensor_y_offset [expr {fmod(fmod($mesh_origin_y - [$sensor_box yMin] / double($dbu), $mesh_pitch) + $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid sensor -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $sensor_y_offset -nets {VDD_SENSOR VSS}
add_pdn_stripe -grid sensor -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $sensor_x_offset -nets {VDD_SENSOR VSS}
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# SENSOR CROSSING
# Every net along the horizontal channel passes the sensor on M6 and climbs to it in the rowless
# strips beside the sensor's halo. The core grid's M6 straps ran across the sensor and took about
# 24 of its 187 tracks, and its M5 straps stood in the strips. Neither feeds a cell there, so
# both are cut out of the crossing, with their vias; the M7 straps pass on above.
set crossing_margin [expr {round(([dict get $macro_halo tv_sensor] + $sensor_clearance) * $dbu)}]
set cx1 [expr {[$sensor_box xMin] - $crossing_margin}]
set cx2 [expr {[$sensor_box xMax] + $crossing_margin}]
set cy1 [$sensor_box yMin]
set cy2 [$sensor_box yMax]
set core_boxes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] >= $cy1 && [$box yMax] <= $cy2} {
        lappend core_boxes $wire $box
      }
    }
  }
}
# An M5 strap across the strip's edge stays whole: the strip ends at it.
foreach {wire box} $core_boxes {
  if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
    if {[$box xMin] < $cx1 && [$box xMax] > $cx1} {
      set cx1 [$box xMax]
    }
    if {[$box xMin] < $cx2 && [$box xMax] > $cx2} {
      set cx2 [$box xMin]
    }
  }
}
# M6 straps are split at the strips' outer edges; M5 straps, the M3 and M4 pads of their via
# stacks and the vias from M2 to M7 inside go.
set cut_straps 0
set cut_vias 0
foreach {wire box} $core_boxes {
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  set inside [expr {$x1 >= $cx1 && $x2 <= $cx2}]
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {$inside && [[$via getBottomLayer] getName] in {M2 M3 M4 M5 M6}} {
      odb::dbSBox_destroy $box
      incr cut_vias
    }
    continue
  }
  set layer [$box getTechLayer]
  if {[$layer getName] in {M3 M4 M5}} {
    if {$inside} {
      odb::dbSBox_destroy $box
      incr cut_straps
    }
  } elseif {[$layer getName] eq "M6" && $x2 > $cx1 && $x1 < $cx2} {
    set shape [$box getWireShapeType]
    if {$x1 < $cx1} {
      odb::dbSBox_create $wire $layer $x1 $y1 $cx1 $y2 $shape
    }
    if {$x2 > $cx2} {
      odb::dbSBox_create $wire $layer $cx2 $y1 $x2 $y2 $shape
    }
    odb::dbSBox_destroy $box
    incr cut_straps
  }
}
if {$cut_straps == 0} {
  error "no core strap crosses the sensor"
}
puts [format "sensor crossing: %d shapes and %d vias cut out from x %.3f to %.3f" $cut_straps $cut_vias [expr {$cx1 / double($dbu)}] [expr {$cx2 / double($dbu)}]]

# VSS JOIN
# pdngen leaves the sensor grid's VSS apart from the mesh. Each sensor VSS strap on M8 lies on a
# mesh VSS track, so it is extended on M8 to the mesh straps on both sides, where nothing of
# another net lies between.
proc layer_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set vss [$block findNet VSS]
set m8 [[[ord::get_db] getTech] findLayer M8]
set others [concat [layer_boxes [$block findNet VDD] M8] [layer_boxes [$block findNet VDD_SENSOR] M8]]
set mesh_vss [layer_boxes $vss M8]
set bridge_wire [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach strap $mesh_vss {
  lassign $strap x1 y1 x2 y2
  if {$x1 < [$sensor_box xMin] || $x2 > [$sensor_box xMax]} {
    continue
  }
  set west ""
  set east ""
  foreach mesh $mesh_vss {
    lassign $mesh mx1 my1 mx2 my2
    if {$my1 != $y1 || $my2 != $y2} {
      continue
    }
    if {$mx2 < $x1 && ($west eq "" || $mx2 > $west)} {
      set west $mx2
    }
    if {$mx1 > $x2 && ($east eq "" || $mx1 < $east)} {
      set east $mx1
    }
  }
  foreach {from to} [list $west $x1 $x2 $east] {
    if {$from eq "" || $to eq ""} {
      continue
    }
    set clear 1
    foreach other $others {
      lassign $other ox1 oy1 ox2 oy2
      if {$ox1 < $to && $ox2 > $from && $oy1 < $y2 && $oy2 > $y1} {
        set clear 0
      }
    }
    if {$clear} {
      odb::dbSBox_create $bridge_wire $m8 [expr {$from - 100}] $y1 [expr {$to + 100}] $y2 STRIPE
      incr bridges
    }
  }
}
if {$bridges == 0} {
  error "no VSS bridge from the sensor grid to the mesh"
}
puts "sensor VSS bridges: $bridges"

# The sensor grid has no pins of its own, so its M9 straps become the VDD_SENSOR pin of the top.
set sensor_net [$block findNet VDD_SENSOR]
set sensor_pin [odb::dbBTerm_create $sensor_net VDD_SENSOR]
$sensor_pin setSigType POWER
$sensor_pin setIoType INOUT
$sensor_pin setSpecial
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach wire [$sensor_net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      set pin [odb::dbBPin_create $sensor_pin]
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDD_SENSOR

# BUMP FEED POINTS
# Points along each M9 strap of the bump's net under its 16 um pad, written as signoff's
# power.sources. Sign-off reads the committed copy (signoff/mlsd_top.power.toml), and make
# compares it with this file before each sign-off run of the top.
set pad 16.0
set feeds {}
foreach bump $bumps {
  lassign $bump net x y
  set x1 [expr {round(($x - $pad / 2) * $dbu)}]
  set x2 [expr {round(($x + $pad / 2) * $dbu)}]
  set y1 [expr {round(($y - $pad / 2) * $dbu)}]
  set y2 [expr {round(($y + $pad / 2) * $dbu)}]
  foreach strap [layer_boxes [$block findNet $net] M9] {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} {
      continue
    }
    set center [expr {($sx1 + $sx2) / 2.0 / $dbu}]
    foreach offset {-6.0 -2.0 2.0 6.0} {
      set point [expr {round(($y + $offset) * $dbu)}]
      if {$point > $sy1 && $point < $sy2} {
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $center [expr {$point / double($dbu)}]]
      }
    }
  }
}
set sources [open $build/power_sources.toml w]
puts $sources "# Bump feed points of the top's power grid, written by flow/pdn_top.tcl"
puts $sources {[power]}
dict for {net points} $feeds {
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $build/pdn.odb
