# ROUTING REPAIR ON THE ROUTED DATABASE
# Where detailed routing ended with violations,
# the nets named in them lose their wires and are routed again from their global-route guides,
# with the rest of the routing in place. A second round also frees every net whose pins span a
# remaining violation. The database is rewritten in place; with no violation left, or
# none to begin with, it is left as it was.
set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/routed.odb
set block [ord::get_db_block]

# A violation in the router's report: its type, the nets among its sources and its box.
proc read_violations {report} {
  if {![file exists $report]} {
    error "no report of detailed routing: $report"
  }
  set handle [open $report]
  set violations {}
  set nets {}
  set box {}
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend violations [list $type $nets [list $x1 $y1 $x2 $y2] $layer]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "unparsed line in $report: $line"
    }
  }
  close $handle
  return $violations
}

proc free_nets {names} {
  global block
  set freed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of a violation is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  return $freed
}

# Nets whose pins' bounding box, where their wiring lies, overlaps a box grown by one micron on
# each side.
proc nets_near {boxes} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set near {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bbox [$net getTermBBox]
    foreach box $boxes {
      lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
      if {[$bbox xMin] <= $x2 + $dbu && [$bbox xMax] >= $x1 - $dbu \
          && [$bbox yMin] <= $y2 + $dbu && [$bbox yMax] >= $y1 - $dbu} {
        lappend near [$net getName]
        break
      }
    }
  }
  return $near
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set report $build/logs/route_drc.rpt
set violations [read_violations $report]
puts "routing repair: [llength $violations] violations in $report"
set round 0
while {[llength $violations] > 0 && $round < 2} {
  incr round
  set names {}
  set boxes {}
  foreach violation $violations {
    lassign $violation type nets box layer
    lappend names {*}$nets
    lappend boxes $box
  }
  if {$round == 2} {
    lappend names {*}[nets_near $boxes]
  }
  set freed [free_nets $names]
  puts "routing repair round $round: [llength $violations] violations, wires of $freed nets removed"
  set report $build/logs/route_eco_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 16
  set violations [read_violations $report]
  puts "routing repair round $round: [llength $violations] violations left"
}
if {$round == 0} {
  puts "routing repair: nothing to repair"
  exit
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_wire_length -summary -detailed_route
write_db $build/routed.odb
