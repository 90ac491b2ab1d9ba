set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/cts.odb
source flow/corners.tcl
source $platform/setRC.tcl
source flow/corner_reports.tcl
set ::clock_tree_built 1
source flow/repair_constraints.tcl

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTING
# Signals on M2 to M6 and the tree on M4 to M6: M7 and above belong to the top.
# At the top, the channel's nets climb to M6 at both sides of the sensor, where up to 8 nets met 6
# tracks in 36 gcells. There the adjustment is lower, and global routing may end with such
# overflow, which detailed routing resolves or reports.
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

set block [ord::get_db_block]
pin_access
global_route -congestion_report_file $build/logs/congestion.rpt -verbose {*}$route_options

# CROSSING
# Nets whose route guides pass the sensor's center line, by layer and by where they pass: over the
# sensor and its halo, or through the vertical channel's arms.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tv_sensor"} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set halo [expr {round([dict get $macro_halo tv_sensor] * [$block getDbUnitsPerMicron])}]
  set crossing {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      if {[$rect xMin] >= $center || [$rect xMax] <= $center} {
        continue
      }
      set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
      if {$middle >= [$box yMin] - $halo && $middle <= [$box yMax] + $halo} {
        set place sensor
      } elseif {abs($middle - ([$box yMin] + [$box yMax]) / 2) < 40 * [$block getDbUnitsPerMicron]} {
        set place arms
      } else {
        continue
      }
      dict set crossing "[$guide getLayer] $place" [$net getName] 1
    }
  }
  dict for {key nets} $crossing {
    lassign $key layer place
    puts [format "crossing at the sensor's center line: %-6s %-7s %4d nets" [$layer getName] $place [dict size $nets]]
  }
}
estimate_parasitics -global_routing
report_corners

# REPAIR AT GLOBAL ROUTE
# Extraction read slews up to 1% above the global route's estimate, which left 20 pins over the
# 320 ps limit, and hold at the fast corner up to 7 ps below it. Slew gets a 10% margin here,
# and hold 15 ps, 5 ps more than after the tree.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_timing.rpt

# Legalizing and rerouting after that repair left a scan hold path between the engines 2 ps
# short, so hold is repaired once more on the rerouted nets.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded

# DETAILED ROUTING
detailed_route -output_drc $build/logs/route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_wire_length -summary -detailed_route
report_design_area

write_db $build/routed.odb
