# Usage: LEVEL=mlsd_engine_partition openroad -no_init -exit scripts/check_floorplan.tcl
# Holds build/LEVEL/placed.odb (or CHECK_ODB) and flow/LEVEL.tcl to the floorplan and scan
# targets of the plan, and exits 1 on any miss. `make check-floorplan-test` shows it failing on
# the broken database that tests/cases/broken_floorplan/break.tcl makes.
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/placed.odb"}]
source flow/$level.tcl
read_db $odb_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# PLAN TARGETS
# Boxes, layers and pin sides of the plan's floorplan. Pin sides are the edges of each level's
# own frame.
switch $level {
  mlsd_engine_partition {
    set plan_box {143.964 93.96}
    set plan_top_layer M6
    set plan_pin_sides {* bottom}
    set plan_macros {fakeram7_64x28 4}
  }
  mlsd_distributor {
    set plan_box {44 124.47}
    set plan_top_layer M6
    set plan_pin_sides {sample_* left * right}
    set plan_macros {fakeram_256x64 2}
  }
  mlsd_top {
    set plan_box {}
    set plan_top_layer M7
    set plan_pin_sides {sample_* left llr_* right apb_* top * bottom}
    set plan_macros {fakeregfile_128x64 2 mlsd_engine_partition 4 mlsd_distributor 1 tv_sensor 1}
  }
}

# OUTLINE AND UTILIZATION
if {[llength $plan_box]} {
  lassign $plan_box plan_width plan_height
  check {abs($die_width - $plan_width) < 0.01 && abs($die_height - $plan_height) < 0.01} \
    "outline $die_width x $die_height um is the plan's $plan_width x $plan_height"
} else {
  check {abs($die_width / $die_height - 2.0) < 0.02} "outline $die_width x $die_height um is 2:1"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
lassign $utilization_range lowest highest
check {$utilization >= $lowest && $utilization <= $highest} \
  [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# ROUTING LAYERS
set top_routing [$tech findLayer $plan_top_layer]
set signal_top [$tech findLayer [lindex [split $signal_layers -] 1]]
set clock_top [$tech findLayer [lindex [split $clock_layers -] 1]]
check {[$signal_top getRoutingLevel] <= [$top_routing getRoutingLevel] && [$clock_top getRoutingLevel] <= [$top_routing getRoutingLevel]} \
  "signal layers $signal_layers and clock layers $clock_layers stay at or below $plan_top_layer"
if {$level ne "mlsd_top"} {
  check {$supply_pin_layer eq $plan_top_layer} "supply pins on $supply_pin_layer, the top signal layer"
}

# PINS
set high_pins {}
set wrong_sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level ne "mlsd_top" && [$layer getName] ne $supply_pin_layer} {
          lappend high_pins "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
        lappend high_pins "$name on [$layer getName]"
      }
      foreach {pattern side} $plan_pin_sides {
        if {[string match $pattern $name]} {
          break
        }
      }
      set touches [switch $side {
        left { expr {[$box xMin] == [$die xMin]} }
        right { expr {[$box xMax] == [$die xMax]} }
        bottom { expr {[$box yMin] == [$die yMin]} }
        top { expr {[$box yMax] == [$die yMax]} }
      }]
      if {!$touches} {
        lappend wrong_sides "$name not on the $side edge"
      }
    }
  }
}
check {[llength $high_pins] == 0} "pins on allowed layers [lrange $high_pins 0 4]"
check {[llength $wrong_sides] == 0} "signal pins on their planned edges [lrange $wrong_sides 0 4]"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
foreach {master count} $plan_macros {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  check {$found == $count} "$count $master placed ($found found)"
}

set core [$block getCoreArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set flush [expr {$dbu / 10}]

# An SRAM has its pins on the west edge of its R0 frame. In a partition it sits flush with the
# core edge nearest to it and faces its pins to the logic.
foreach master {fakeram7_64x28 fakeram_256x64 fakeregfile_128x64} {
  if {![dict exists $macros $master]} {
    continue
  }
  foreach inst [dict get $macros $master] {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set west_half [expr {([$box xMin] + [$box xMax]) / 2 < $center_x}]
    set pins_east [expr {$orient in {MY R180}}]
    if {$level eq "mlsd_top"} {
      # the reorder SRAMs face west, toward the reorder logic between them and the engines
      check {!$pins_east} "[$inst getName] pins west ($orient)"
    } elseif {$west_half} {
      check {abs([$box xMin] - [$core xMin]) <= $flush && $pins_east} \
        "[$inst getName] flush west, pins east ($orient)"
    } else {
      check {abs([$box xMax] - [$core xMax]) <= $flush && !$pins_east} \
        "[$inst getName] flush east, pins west ($orient)"
    }
  }
}

# Engines keep their SRAM pair in their own half.
if {$level eq "mlsd_engine_partition"} {
  foreach inst [dict get $macros fakeram7_64x28] {
    regexp {engine\\?\[(\d+)} [$inst getName] -> engine
    set box [$inst getBBox]
    set in_west [expr {[$box xMax] < $center_x}]
    check {($engine == 0) == $in_west} "[$inst getName] in engine $engine's half"
  }
  # The pin field ends pin_corner_clearance short of the south-east corner, the clock first.
  set clock_pin [[[$block findBTerm clk] getBPins] getBBox]
  set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
  set east_of_clock 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] xMin] > [$clock_pin xMax]} {
        incr east_of_clock
      }
    }
  }
  check {abs([$die xMax] - $clock_x - $pin_corner_clearance * $dbu) < 0.5 * $dbu && [$clock_pin yMin] == [$die yMin] && $east_of_clock == 0} \
    "clock pin first on the south edge, $pin_corner_clearance um short of the south-east corner ($east_of_clock pins east of it)"
}

# TOP ARRANGEMENT
# Engine copies NW R0, SW MX, NE MY, SE R180 with their pin edges on the horizontal channel,
# channels of at most 12 um, and the sensor upright at the die center under an M1 to M4 blockage
# that covers its halo.
if {$level eq "mlsd_top"} {
  set plan_orient {west,north R0 west,south MX east,north MY east,south R180}
  foreach inst [dict get $macros mlsd_engine_partition] {
    set box [$inst getBBox]
    set east_west [expr {([$box xMin] + [$box xMax]) / 2 < $center_x ? "west" : "east"}]
    set north_south [expr {([$box yMin] + [$box yMax]) / 2 < $center_y ? "south" : "north"}]
    set side $east_west,$north_south
    check {[$inst getOrient] eq [dict get $plan_orient $side]} "[$inst getName] $side [$inst getOrient]"
  }

  # nearest partition to the east and to the north of each one
  set boxes [lmap inst [concat [dict get $macros mlsd_engine_partition] [dict get $macros mlsd_distributor]] {$inst getBBox}]
  set channel_max 0
  foreach a $boxes {
    set east ""
    set north ""
    foreach b $boxes {
      set gap_x [expr {[$b xMin] - [$a xMax]}]
      set gap_y [expr {[$b yMin] - [$a yMax]}]
      if {$gap_x > 0 && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin]) && ($east eq "" || $gap_x < $east)} {
        set east $gap_x
      }
      if {$gap_y > 0 && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && ($north eq "" || $gap_y < $north)} {
        set north $gap_y
      }
    }
    foreach gap [list $east $north] {
      if {$gap ne ""} {
        set channel_max [expr {max($channel_max, $gap)}]
      }
    }
  }
  check {$channel_max <= 12 * $dbu} [format "channels between partitions at most 12 um (widest %.3f um)" [um $channel_max]]

  set sensor [lindex [dict get $macros tv_sensor] 0]
  set box [$sensor getBBox]
  set offset_x [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x)}]
  set offset_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
  check {$offset_x < $dbu / 10 && $offset_y < $dbu / 10 && [$sensor getOrient] eq "R0"} \
    [format "sensor upright at the die center (%.3f, %.3f um off)" [um $offset_x] [um $offset_y]]
  set halo [expr {round([dict get $macro_halo tv_sensor] * $dbu)}]
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set keep [$obstruction getBBox]
      if {[[$keep getTechLayer] getName] eq $layer && [$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo &&
          [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} {
        set covered 1
      }
    }
    check {$covered} "$layer routing blockage over the sensor and its halo"
  }
}

# KEEP-OUTS
# No standard cell within a macro's halo. Tap and end cells sit on the row ends that the halo
# leaves.
set intruders {}
set macro_boxes {}
dict for {name instances} $macros {
  set halo [expr {round([dict get $macro_halo $name] * $dbu)}]
  foreach macro $instances {
    set keep [$macro getBBox]
    lappend macro_boxes [list [$macro getName] [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $macro_boxes {
    lassign $keep name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
check {[llength $intruders] == 0} "no cell within its halo of a macro ($macro_halo) [lrange $intruders 0 4]"

# SCAN CHAINS
# Every flop is a scan flop on one chain, of one clock domain, at most the limit long, never
# ending on a synchronizer's first stage, and wired port to port.
# The input port that drives a net through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[lindex [lmap pin [$driver getITerms] {expr {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getName] in {A CLK} ? $pin : [continue]}}] 0] getNet]
  }
  return ""
}

set plain_flops {}
set flops {}
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enables
    }
  }
  if {[string match ICG* $master] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr loose_enables
  }
}
check {[llength $plain_flops] == 0} "every flop is a scan flop [lrange $plain_flops 0 4]"
check {$loose_enables == 0} "scan flop and clock gate test enables on scan_en ($loose_enables not)"

set expected_chains 0
dict for {root bits} $scan_ports {
  incr expected_chains [llength $bits]
}
set chains {}
if {[file exists $build/scan_chains.txt]} {
  set chain_file [open $build/scan_chains.txt]
  while {[gets $chain_file line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      set bit [lindex $line 1]
      dict set chains $bit {}
    } else {
      dict lappend chains $bit $line
    }
  }
  close $chain_file
}
check {[dict size $chains] == $expected_chains} "$expected_chains chains ([dict size $chains] found)"

# The driver of a net through repair buffers: an instance name or a port name
proc net_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set bad_chains {}
dict for {bit names} $chains {
  set roots {}
  set previous "scan_in\[$bit\]"
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      lappend bad_chains "$bit: $name missing"
      break
    }
    dict incr flops $name
    if {[net_source [[$flop findITerm SI] getNet]] ne $previous} {
      lappend bad_chains "$bit: break at $name"
    }
    set previous $name
    dict set roots [source_port [[$flop findITerm CLK] getNet]] 1
  }
  if {[net_source [[$block findBTerm "scan_out\[$bit\]"] getNet]] ne $previous} {
    lappend bad_chains "$bit: last flop does not reach scan_out"
  }
  if {[dict size $roots] != 1} {
    lappend bad_chains "$bit: clocks [dict keys $roots]"
  }
  if {[llength $names] > $scan_chain_limit} {
    lappend bad_chains "$bit: [llength $names] flops"
  }
  if {[string match *stage1* [lindex $names end]]} {
    lappend bad_chains "$bit: ends on [lindex $names end]"
  }
}
set unchained [dict keys [dict filter $flops value 0]]
set repeated [dict keys [dict filter $flops script {name count} {expr {$count > 1}}]]
check {[llength $bad_chains] == 0} "chains wired port to port, one clock each, at most $scan_chain_limit flops, no synchronizer first stage last [lrange $bad_chains 0 4]"
check {[llength $unchained] == 0 && [llength $repeated] == 0} \
  "every scan flop on exactly one chain ([llength $unchained] unchained, [llength $repeated] repeated)"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
