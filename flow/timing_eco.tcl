# TIMING REPAIR ON THE ROUTED DATABASE
# After detailed routing, the level is extracted with the kit's rules and via resistances, and slew,
# capacitance, setup and hold are repaired against those parasitics. Only new and resized cells
# are legalized, every net whose pins changed or moved loses its wires, and those nets are routed
# again, global routing first, with the rest of the routing in place. The database is rewritten
# in place; with nothing to repair it is left as it was.
#
# Why: the global route's estimate and extraction disagree on the top's long nets. On the top of
# the release 1.1 build's partitions, the reorder buffer's write arbitration met setup by 9.7 ps
# at global routing and missed it by 14.9 ps extracted (12 endpoints), and six pins on the
# engine copies' result nets and the datapath gate's enable came out at 327 to 333 ps of slew
# against 320, where repair at global routing had held them under 288.
set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
# EXTRACTION
# One SPEF, from a session of its own (flow/extract.tcl), serves both corners and is read for each.
set ::env(ODB) $build/routed.odb
set ::env(SPEF) $build/timing_eco.spef
# A copy of the routed database before the repair, kept for a repair that fails
file copy -force $build/routed.odb $build/routed_before_repair.odb
exec openroad -no_init -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stdout
read_db $build/routed.odb
source flow/corners.tcl
source $platform/setRC.tcl
source flow/corner_reports.tcl
set block [ord::get_db_block]
read_spef -corner slow $build/timing_eco.spef
read_spef -corner fast $build/timing_eco.spef

# The constraints as the stages from the clock tree on read them, budgets from the extracted
# clock arrivals.
set ::clock_tree_built 1
source flow/repair_constraints.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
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
report_corners
report_check_types -max_slew -max_capacitance -violators

# Each net's pins, with their cells' masters, positions and orientations, so that a net whose
# pins changed or moved can be found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew and capacitance with the margins of the global route's repair, setup with 10 ps and hold
# with 10 ps: the parasitics are the finish stage's own.
global_route -start_incremental {*}$route_options

# PARTITION OUTPUTS
# A partition's timing view may give an output the partition's own net as pin capacitance, and
# the engine partition drives its outputs at about 14 ps/fF at SS (result_llr[7]: 13.75 fF of
# pin), so the slew at the top rests mostly on the wire up to the first load. repair_design left
# result_llr[7] of engine copy 0 at 331 ps against the cells' 320 ps limit (release 1.1 build: a
# BUFx3 32 um from the pin, 7.6 fF of wire). Each net driven by a partition's output whose loads
# see more than 288 ps gets a buffer just outside the pin, which then drives the net's loads.
set partition_output_slew 288
set partition_output_buffer BUFx4f_ASAP7_75t_R
set partition_output_offset [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach master {mlsd_engine_partition mlsd_distributor} {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set worst 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
          set worst [expr {max($worst, [get_property $load $property])}]
        }
      }
      if {$worst <= $partition_output_slew} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set offset $partition_output_offset
      if {min(abs($y - [$box yMin]), abs($y - [$box yMax])) < min(abs($x - [$box xMin]), abs($x - [$box xMax]))} {
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? $y - $offset : $y + $offset}]
      } else {
        set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - $offset : $x + $offset}]
      }
      insert_buffer -net [get_full_name $net] -buffer_cell $partition_output_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name partition_output_$index
      puts [format "partition output %s: %.1f ps at its loads, buffered at the pin" [get_full_name $pin] $worst]
      incr index
    }
  }
}
puts "partition outputs buffered: $index"

# EARLY REGISTERS
# The tree stage delays a register that its placement estimate shows well ahead of the others, but
# the routed tree can still leave one early: in release 1.5's build the datapath gate's enable flop
# came out at 637.4 ps at SS against 660.4 ps for the next register and 792.4 ps for the latest,
# 154.9 ps of clk skew against the specification's 150. Where one of the top's own registers on
# clk is more than clock_skew_target ahead of the latest and more than clock_early_limit ahead of
# the fifth percentile, it gets a buffer beside its clock pin. The second bound keeps the step to
# stragglers, since a buffer on each of the gated registers would move the whole cluster. The new
# net is routed below, and the hold repair that follows sees the later capture.
if {[info exists clock_early_limit]} {
  set clock_skew_target 135
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock] && [dict exists $corners slow]} {
        lappend arrivals [list [expr {[dict get $corners slow] * 1e12}] $iterm]
      }
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set latest [lindex $arrivals end 0]
  set floor [expr {min($latest - $clock_skew_target,
                       [lindex $arrivals [expr {[llength $arrivals] / 20}] 0] - $clock_early_limit)}]
  set early_index 0
  foreach item $arrivals {
    lassign $item arrival iterm
    if {$arrival >= $floor} {
      break
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_routed_early_[incr early_index]
    puts [format "early register %s: %.1f ps against a floor of %.1f ps, buffer %d beside it" \
      $pin_name $arrival $floor $early_index]
  }
  puts [format "early registers buffered: %d (earliest %.1f ps, latest %.1f ps, floor %.1f ps)" \
    $early_index [lindex $arrivals 0 0] $latest $floor]
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Cells that were there before with their master unchanged stay where they are. New and resized
# cells keep two sites clear on each side, so that no locked cell meets a new neighbour.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    set sta_inst [sta::find_instance $name]
    if {$sta_inst ne "NULL"} {
      set_placement_padding -instances $sta_inst -left 2 -right 2
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL" && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
    odb::dbWire_destroy $wire
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "timing repair: $added cells added, wires of $changed nets removed"
if {$changed == 0} {
  puts "timing repair: nothing to repair"
  exit
}
# Pin access is found again, as ahead of the first global route. Without it detailed routing
# stopped twice in release 1.2's build on DRT-1231 (u_reorder.hold_data[0][57]/D, far from every
# changed cell), and a run with it on the same database got past the router's setup.
pin_access
global_route -end_incremental {*}$route_options -congestion_report_file $build/logs/congestion_timing_eco.rpt
global_connect

# DETAILED ROUTING
detailed_route -output_drc $build/logs/timing_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_wire_length -summary -detailed_route
report_design_area
write_db $build/routed.odb
