# METAL-ONLY CHANGE
# Applies a change list to a level's final database with every cell locked in place, removes the
# wires of the nets that it touches, and routes them again with the rest of the routing kept. The
# result is written as the routed database of a build folder of its own, which flow/finish.tcl
# then takes to GDS, netlist and SPEF.
#
# A change list has one change a line, names as the database prints them:
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET        (NET is made if it does not exist)
#   resize INSTANCE MASTER          (not a metal change, kept to show that [frozen] refuses it)
set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $::env(START)
source flow/liberty.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
# The global router's adjustments as flow/route.tcl sets them
set layer_adjustment 0.25
set route_options {}
if {[info exists sensor_crossing_adjustment]} {
  set layer_adjustment $sensor_crossing_adjustment
  set route_options -allow_congestion
}
set_global_routing_layer_adjustment M2-M6 $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Names in a change list may be written with plain or escaped brackets.
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc find_pin {instance_name pin_name} {
  set inst [find_object Inst $instance_name]
  if {$inst eq "NULL"} {
    error "no instance $instance_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$instance_name has no pin $pin_name"
  }
  return $iterm
}

# LOCK
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# CHANGES
# Do-not-touch is lifted only for the cells and nets that a change names, and set again after it.
global_route -start_incremental {*}$route_options
set touched {}
set changes 0
set list [open $::env(CHANGES)]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    disconnect {
      if {[llength $words] != 3} {
        error "change list: $line"
      }
      set iterm [find_pin [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[lindex $words 1]/[lindex $words 2] is not connected"
      }
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      set net_kept [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
      $net setDoNotTouch $net_kept
      dict set touched [$net getName] $net
    }
    connect {
      if {[llength $words] != 4} {
        error "change list: $line"
      }
      set iterm [find_pin [lindex $words 1] [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} {
        error "[lindex $words 1]/[lindex $words 2] is still on [[$iterm getNet] getName]"
      }
      set net [find_object Net [lindex $words 3]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $words 3]]
      }
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      set net_kept [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
      $net setDoNotTouch $net_kept
      dict set touched [$net getName] $net
    }
    resize {
      if {[llength $words] != 3} {
        error "change list: $line"
      }
      set inst [find_object Inst [lindex $words 1]]
      set master [$db findMaster [lindex $words 2]]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "change list: $line"
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $kept
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    default {
      error "change list: $line"
    }
  }
  puts "change: $line"
  incr changes
}
close $list
if {$changes == 0} {
  error "the change list holds no change"
}

# Nets left with no pin are removed; every other touched net loses its wires.
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal change: $changes changes, [dict size $touched] nets rerouted"

# ROUTING
# No new pin access ahead of the incremental global route: with it, global routing dropped the
# wires of every net of a trial on the distributor.
global_route -end_incremental {*}$route_options

# HELD WIRES
# The detailed router rips up and routes again every net that has route guides, and drops the
# wires of every net that has none. So the wires of the untouched nets are detached from them,
# stand in as obstructions while the touched nets are routed, and are attached again after.
set held {}
set obstructions {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  $net clearGuides
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $wire detach
  lappend held $net $wire
}
puts "held wires: [expr {[llength $held] / 2}] nets, [llength $obstructions] obstructions"

detailed_route -output_drc $build/logs/metal_eco_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held {
  if {[$net getWire] ne "NULL"} {
    error "the router wired the held net [$net getName]"
  }
  $wire attach $net
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_wire_length -summary -detailed_route

dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
write_db $build/routed.odb
