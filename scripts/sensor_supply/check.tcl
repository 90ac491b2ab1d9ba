# VDD_SENSOR kept apart from VDD and VSS in the top's database, and its static IR drop.
# Reads SENSOR_ODB (read-only) and SENSOR_IR, signoff's ir/VDD_SENSOR.voltage.csv of the top.
set odb_file $::env(SENSOR_ODB)
set ir_file $::env(SENSOR_IR)

# 2% of the supply per rail (Arkose-MLSD floorplan, Power grid and IR drop), at the typical
# corner's 0.7 V
set supply_volts 0.70
set drop_limit_pct 2.0

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# SHAPES
# Each shape is {layer xMin yMin xMax yMax}, on routing layers only: a via's metal encloses its
# cuts, so cuts that meet have metal that meets too.
proc box_shape {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc via_shapes {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend shapes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
      [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
  }
  return $shapes
}

# Shapes of a net's special wiring, block pins and instance pins. With a window, only wiring and
# instances whose boxes meet the window are read.
proc net_shapes {net {window {}}} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$window ne "" && ![touches [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $window]} {
        continue
      }
      if {[$box isVia]} {
        lappend shapes {*}[via_shapes $box]
      } else {
        lappend shapes [box_shape $box]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [box_shape $box]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {$window ne "" && ![touches [concat - [bbox_list [[$iterm getInst] getBBox]]] $window]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

proc bbox_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Shapes that overlap or abut are connected, so the test includes their edges
proc touches {shape window} {
  lassign $shape - x1 y1 x2 y2
  lassign $window - wx1 wy1 wx2 wy2
  expr {$x1 <= $wx2 && $wx1 <= $x2 && $y1 <= $wy2 && $wy1 <= $y2}
}

# LAYOUT
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor_net [$block findNet VDD_SENSOR]
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tv_sensor"} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1} {
  miss "[llength $sensors] tv_sensor instances, not one"
}
set sensor [lindex $sensors 0]

if {$sensor_net eq "NULL"} {
  miss "no net VDD_SENSOR"
} else {
  if {![$sensor_net isSpecial] || [$sensor_net getSigType] ne "POWER"} {
    miss "VDD_SENSOR is not a special power net"
  }

  # own block pin
  set pin_boxes 0
  foreach bterm [$sensor_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pin_boxes [llength [$bpin getBoxes]]
    }
  }
  if {$pin_boxes == 0} {
    miss "VDD_SENSOR has no block pin with a shape"
  }

  # only the sensor's own supply pin on it
  set sensor_pins 0
  foreach iterm [$sensor_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst ne $sensor} {
      miss "[$inst getName] ([[$inst getMaster] getName]) pin $pin is on VDD_SENSOR"
    } elseif {[[$iterm getMTerm] getSigType] ne "POWER" || $pin ne "VDD_SENSOR"} {
      miss "sensor pin $pin is on VDD_SENSOR"
    } else {
      incr sensor_pins
    }
  }
  if {$sensor_pins == 0} {
    miss "the sensor's VDD_SENSOR pin is not on VDD_SENSOR"
  }
}

# the sensor's supply pins on their own nets
if {$sensor ne ""} {
  foreach iterm [$sensor getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$pin eq "VDD_SENSOR" && $net_name ne "VDD_SENSOR"} {
      miss "sensor pin VDD_SENSOR is on $net_name"
    }
    if {$pin ne "VDD_SENSOR" && $net_name eq "VDD_SENSOR"} {
      miss "sensor pin $pin is on VDD_SENSOR"
    }
  }
}

# Supply nets carry special wiring alone, which is all that is read below
foreach name {VDD_SENSOR VDD VSS} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    miss "$name has signal routing, which this check does not read"
  }
}

# no shape of VDD_SENSOR meets one of VDD or VSS on its layer
set sensor_shapes {}
set shared 0
if {$sensor_net ne "NULL"} {
  set sensor_shapes [net_shapes $sensor_net]
  if {[llength $sensor_shapes] == 0} {
    miss "VDD_SENSOR has no wiring"
  } else {
    set window [lindex $sensor_shapes 0]
    foreach shape $sensor_shapes {
      lassign $shape - x1 y1 x2 y2
      lassign $window - wx1 wy1 wx2 wy2
      set window [list - [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}] [expr {max($x2, $wx2)}] [expr {max($y2, $wy2)}]]
    }
    foreach name {VDD VSS} {
      set other [$block findNet $name]
      if {$other eq "NULL"} {
        miss "no net $name"
        continue
      }
      foreach shape [net_shapes $other $window] {
        foreach own $sensor_shapes {
          if {[lindex $own 0] eq [lindex $shape 0] && [touches $own $shape]} {
            incr shared
            if {$shared <= 10} {
              lassign $shape layer x1 y1 x2 y2
              miss [format "VDD_SENSOR meets %s on %s at (%.3f %.3f) to (%.3f %.3f) um" $name $layer \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
            }
          }
        }
      }
    }
  }
}

# IR DROP
# signoff's voltage file lists the net's instance pins with their voltages (here the sensor's
# pin); its sources, the feed points under the bump, sit at the typical corner's supply. The drop
# is counted from that supply.
set drop_pct ""
if {![file readable $ir_file]} {
  miss "no IR drop file $ir_file"
} else {
  set channel [open $ir_file]
  set header [gets $channel]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    miss "unknown header in $ir_file: $header"
  }
  set lowest ""
  set highest ""
  set rows 0
  set sensor_rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      miss "unread line in $ir_file: $line"
      break
    }
    incr rows
    if {$sensor ne "" && [lindex $fields 0] eq [$sensor getName]} {
      incr sensor_rows
    }
    if {$lowest eq "" || $volts < $lowest} {
      set lowest $volts
    }
    if {$highest eq "" || $volts > $highest} {
      set highest $volts
    }
  }
  close $channel
  if {$rows == 0} {
    miss "no node in $ir_file"
  } elseif {$sensor_rows == 0} {
    miss "the sensor's pin is not among the nodes of $ir_file"
  } elseif {$highest > $supply_volts + 0.0005} {
    miss "a VDD_SENSOR node is at $highest V, above the typical corner's $supply_volts V"
  } else {
    set drop_pct [expr {100.0 * ($supply_volts - $lowest) / $supply_volts}]
    if {$drop_pct > $drop_limit_pct} {
      miss [format "VDD_SENSOR drops %.3f%% (limit %.1f%%)" $drop_pct $drop_limit_pct]
    }
  }
}

# RESULT
set drop_text [expr {$drop_pct eq "" ? "no IR figure" : [format "IR drop %.3f%% (%.2f mV, limit %.1f%%)" $drop_pct [expr {($supply_volts - $lowest) * 1e3}] $drop_limit_pct]}]
set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
puts "SENSOR SUPPLY $verdict: [llength $sensor_shapes] VDD_SENSOR shapes, $shared meeting VDD or VSS, [llength $misses] misses, $drop_text"
if {$verdict ne "PASS"} {
  exit 1
}
