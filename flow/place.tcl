set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/pdn.odb
source flow/liberty.tcl
source $platform/setRC.tcl

# CONSTRAINTS
# A constraint that matches nothing stops the stage.
utl::teeStringBegin
read_sdc constraints/${level}_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# scan_en is left free here, so that the shift paths into SI pins get their hold checks. It
# changes over many shift cycles, so it has no setup check of its own.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# scan_in budgets are for the shift clock, so their setup counts in shift only
set_false_path -setup -from [get_ports scan_in*]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# At the top the placer also weighs timing, since its nets cross the die through the channels.
set placement_options {}
if {[info exists timing_driven_placement] && $timing_driven_placement} {
  set placement_options -timing_driven
}
global_placement -routability_driven -density $place_density {*}$placement_options
source flow/spares.tcl
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# The top's nets run hundreds of microns on wires of about 20 ohm/um, so there every long wire
# gets a repeater each max_wire_length.
estimate_parasitics -placement
set repair_options {}
if {[info exists max_wire_length]} {
  set repair_options [list -max_wire_length $max_wire_length]
}
repair_design {*}$repair_options
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
detailed_placement
optimize_mirroring
# The metal revision's tie pairs stay where legalization put them, side by side, through the later
# stages' legalization.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_revision.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
global_connect

# CHECKS
# The checks see the functional mode as sign-off does, with scan_en held at 0 again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock -no_input_delay -no_output_delay
set setup_messages [utl::teeStringEnd]
# Asynchronous inputs carry a bound instead of an input delay.
foreach line [split [string trim $setup_messages] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Warning: There * input ports missing set_input_delay." $line] && $line ni $asynchronous_inputs} {
    error "check_setup is not clean: $line"
  }
}

# The first stages of the reset synchronizers see only an asynchronous input, which their
# set_max_delay bounds, so the timer counts them as unconstrained.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_messages [utl::teeStringEnd]
foreach line [split $endpoint_messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} {
    continue
  }
  set sources [lsort -unique [lmap pin [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {get_full_name $pin}]]
  foreach source $sources {
    if {$source ni $asynchronous_inputs} {
      error "unconstrained endpoint $endpoint"
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
set cells [open $build/placed_cells.txt w]
foreach inst [$block getInsts] {
  puts $cells [[$inst getMaster] getName]
}
close $cells

write_db $build/placed.odb
