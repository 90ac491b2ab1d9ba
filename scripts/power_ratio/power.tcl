# Standard-cell power of one window, from its VCD, on the final netlist and its typical SPEF.
# Every setting comes from power_ratio.py through the environment.
set top $::env(POWER_TOP)
set netlists $::env(POWER_NETLISTS)
set parasitics $::env(POWER_SPEFS)
set result $::env(POWER_RESULT)

# LIBRARIES
# The kit's SIMPLE libraries put timing groups on output ports
suppress_msg 1212
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
read_sdc $::env(POWER_SDC)

# The level's own SPEF first, then each block's on every instance of the block
foreach {module spef} $parasitics {
  if {$module eq $top} {
    read_spef $spef
    continue
  }
  set copies [get_cells -hierarchical * -filter "ref_name == $module"]
  if {[llength $copies] == 0} {
    error "no instance of $module in $top"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
  }
}

# Every driver with a load must have its extracted parasitics, else the SPEF is not this
# netlist's. Outputs that drive nothing have no wire to extract.
set parasitics_file $result.parasitics
report_parasitic_annotation -report_unannotated > $parasitics_file
set channel [open $parasitics_file]
set report [split [read $channel] \n]
close $channel
if {![regexp {Found (\d+) unannotated drivers} [lindex $report 0] -> listed]} {
  error "unread parasitic annotation report $parasitics_file"
}
set missing 0
foreach line $report {
  if {[regexp {^Found} $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  set others 1
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
    set others 0
  }
  if {$driver eq ""} {
    error "unread driver in $parasitics_file: $line"
  }
  if {$others} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet [get_full_name $driver]]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
    incr missing
  }
}
if {$missing > 0} {
  error "$missing loaded drivers without their parasitics, see $parasitics_file"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set annotation_file $result.annotation
report_activity_annotation > $annotation_file
set annotated 0
set unannotated 0
set channel [open $annotation_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}
close $channel
if {$annotated == 0} {
  error "no pin activity read from $::env(POWER_VCD)"
}

# POWER
# Standard cells are the kit's; SRAMs, register files and the sensor are left out.
array set keys {}
set scene [sta::parse_scene keys]
set standard {0.0 0.0 0.0 0.0}
set cells 0
set macros {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_* $cell]} {
    set power [sta::instance_power $inst $scene]
    set sum {}
    foreach total $standard part $power {
      lappend sum [expr {$total + $part}]
    }
    set standard $sum
    incr cells
  } elseif {[get_property $inst is_hierarchical] == 0} {
    lappend macros $cell
  }
}

set output [open $result w]
lassign $standard internal switching leakage total
puts $output [format "standard_cell_mw %.6f" [expr {$total * 1e3}]]
puts $output [format "internal_mw %.6f" [expr {$internal * 1e3}]]
puts $output [format "switching_mw %.6f" [expr {$switching * 1e3}]]
puts $output [format "leakage_mw %.6f" [expr {$leakage * 1e3}]]
puts $output "standard_cells $cells"
puts $output "macros_left_out [llength $macros] [lsort -unique $macros]"
puts $output "annotated_pins $annotated"
puts $output "unannotated_pins $unannotated"
close $output

# INSTANCE TABLE
# For the power breakdown: every leaf instance's power, each clock gate's enable, and each
# register's power with its data, scan and output pins held still, which leaves the clock pin's
# internal power and the leakage.
if {[info exists ::env(POWER_INSTANCES)]} {
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set leaves [sta::network_leaf_instances]
  foreach inst $leaves {
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table

  set gates [open $::env(POWER_INSTANCES).gates w]
  puts $gates "instance\tcell\tenable_transitions_per_s\tenable_duty"
  foreach inst $leaves {
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      lassign [get_property [get_pins [get_full_name $inst]/ENA] activity] rate duty origin
      puts $gates [join [list [get_full_name $inst] $cell $rate $duty] \t]
    }
  }
  close $gates

  set registers [all_registers -edge_triggered -cells]
  set still [concat [all_registers -edge_triggered -data_pins] [all_registers -edge_triggered -output_pins]]
  foreach inst $registers {
    foreach pin [get_pins -quiet [get_full_name $inst]/SE] {
      lappend still $pin
    }
  }
  set_power_activity -pins $still -activity 0 -duty 0
  set clock_pins [open $::env(POWER_INSTANCES).clock_pins w]
  puts $clock_pins "instance\tcell\tclock_pin_internal_w\tleakage_w"
  foreach inst $registers {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $clock_pins [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $leakage] \t]
  }
  close $clock_pins
}
