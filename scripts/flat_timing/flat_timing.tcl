set top $::env(FLAT_TOP)
set levels $::env(FLAT_LEVELS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set asynchronous_inputs $::env(FLAT_ASYNCHRONOUS_INPUTS)
set seq_dir $::env(FLAT_SEQ_DIR)
set process [dict get {slow SS fast FF} $corner]

# Every Tcl error ends the session with a failure, never with a silent exit 0
proc fail {message} {
  puts "FLAT TIMING ERROR $message"
  exit 1
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# A warning while reading parasitics means a net or pin that the netlist does not hold
proc read_parasitics {file args} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set text [captured {read_spef {*}$args $file}]
  if {[regexp -line {^(Warning|Error).*$} $text problem]} {
    error "$file: $problem"
  }
}

if {[catch {

  # LIBERTY
  # The SRAMs have typical views only, which serve both corners; the SDC derates them
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x28 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_liberty views/tv_sensor_[string tolower $process].lib

  # NETLISTS
  # One netlist a level, the top first: sign-off's export, or else the flow's own. Only cells
  # without signal pins (taps and fillers in the flow's netlist) may lack a view.
  set spefs {}
  foreach {level folder} $levels {
    set netlist [lindex [glob -nocomplain $folder/layout/final.v $folder/final.v] 0]
    set spef [lindex [glob -nocomplain $folder/parasitics/$process.spef $folder/final.spef] 0]
    if {$netlist eq "" || $spef eq ""} {
      error "$folder holds no layout/final.v or final.v, or no parasitics/$process.spef or final.spef"
    }
    puts "level $level: $netlist, $spef"
    read_verilog $netlist
    dict set spefs $level $spef
  }
  link_design $top
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
      error "[get_full_name $instance] ([get_property $instance ref_name]) has no netlist or timing view"
    }
  }

  # Each copy of a hardened level gets its own parasitics under its instance
  set parasitics [list [dict get $spefs $top] {}]
  foreach {level folder} [lrange $levels 2 end] {
    set copies [get_cells -quiet -filter "ref_name == $level" *]
    if {![llength $copies]} {
      error "$top holds no instance of $level"
    }
    foreach copy $copies {
      puts "instance [get_full_name $copy] of $level"
      lappend parasitics [dict get $spefs $level] [list -path [get_full_name $copy]]
    }
  }
  foreach {file arguments} $parasitics {
    read_parasitics $file {*}$arguments
  }
  # Every driver of a net with a load must have parasitics. Drivers of nothing (an adder's unused
  # output, an SRAM's unused read bits, an unread input port) have no wire and no SPEF entry, and
  # are counted apart.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  set dangling 0
  set section none
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section drivers
      continue
    }
    if {[regexp {^Found} $line]} {
      set section none
      continue
    }
    set name [string trim $line]
    if {$section ne "drivers" || $name eq ""} {
      continue
    }
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] + $dangling != $listed} {
    error "unannotated drivers: $listed counted, [expr {[llength $unannotated] + $dangling}] read"
  }
  puts "note: $dangling drivers without a load and without parasitics"
  if {[llength $unannotated] > 0 || $partial > 0} {
    error "nets without parasitics: [llength $unannotated] drivers ([lrange $unannotated 0 4]), $partial partly"
  }

  # CONSTRAINTS
  # The SDC measures the tree's arrivals as the flow does after the tree, so it is read after the
  # parasitics. A constraint that matches nothing fails.
  # Port budgets count from the register that the top's own sign-off took as its clocks' mean
  # arrival (its effective SDC). Measured here, the mean would also take in the partitions'
  # registers, which the top's sign-off sees only through their views, and the budgets would
  # shift: at FF in release 1.1 the mean moved from 343.6 ps to 324.8 ps.
  set effective_sdc [lindex $levels 1]/timing/$mode/$process/effective.sdc
  if {![file readable $effective_sdc]} {
    error "cannot read the top's effective constraints $effective_sdc"
  }
  set file [open $effective_sdc]
  set effective_text [read $file]
  close $file
  set references {}
  foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $effective_text] {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$effective_sdc names two reference pins for $clock"
    }
    dict set references $clock $pin
  }
  # The design is timed here once, as at_mean_arrival does, so that reading the parasitics again
  # below replaces the reduced load models. Read twice without a timing update between, they
  # added up (u_distributor/u_lms/_06113_ at SS: 82.3 ps against 60.0 ps).
  proc top_reference {clock} {
    sta::worst_slack_cmd max
    if {![dict exists $::references $clock]} {
      error "the top's effective constraints name no reference pin for $clock"
    }
    set pin [sta::find_pin [dict get $::references $clock]]
    if {$pin eq "NULL"} {
      error "reference pin [dict get $::references $clock] of $clock is not in the flat netlist"
    }
    return [list -clock $clock -reference_pin $pin]
  }
  set file [open $sdc]
  set sdc_text [read $file]
  close $file
  set rewritten [regsub -all {\[at_mean_arrival (\S+)\]} $sdc_text {[top_reference \1]} sdc_text]
  if {$rewritten == 0} {
    error "$sdc takes no budget from at_mean_arrival"
  }
  set sdc [file rootname [file tail $sdc]]_flat_$corner.sdc
  set file [open $::env(FLAT_OUTPUT)/$sdc w]
  puts $file $sdc_text
  close $file
  set sdc $::env(FLAT_OUTPUT)/$sdc

  set ::clock_tree_built 1
  set messages [captured {source $sdc}]
  if {[regexp -line {^.*not found.*$} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The reduced load models were built before the SDC set its loads, so the parasitics are read again
  foreach {file arguments} $parasitics {
    read_parasitics $file {*}$arguments
  }

  # CONSTRAINED
  # Asynchronous inputs carry a bound and no input delay, so the registers that only they reach
  # count as unconstrained for the timer
  set setup_messages [captured {check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock -no_input_delay -no_output_delay}]
  foreach line [split $setup_messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There * input ports missing set_input_delay." $line] || $line in $asynchronous_inputs} {
      continue
    }
    error "check_setup is not clean: $line"
  }

  # Names are looked up exactly, since their brackets would be patterns to get_pins. After 50
  # misses the rest are counted without their sources.
  set unconstrained 0
  set endpoint_messages [captured {check_setup -verbose -unconstrained_endpoints}]
  foreach line [split $endpoint_messages "\n"] {
    if {![regexp {^  (\S+)$} $line -> endpoint]} {
      continue
    }
    if {$unconstrained >= 50} {
      incr unconstrained
      continue
    }
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL"} {
      error "unconstrained endpoint $endpoint is not found"
    }
    set sources [lsort -unique [lmap source [get_fanin -to $pin -startpoints_only -flat] {get_full_name $source}]]
    foreach source $sources {
      if {$source ni $asynchronous_inputs} {
        puts "unconstrained endpoint $endpoint from $source"
        incr unconstrained
        break
      }
    }
  }

  # SLACK
  report_tns -max -digits 4
  report_tns -min -digits 4
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4
  set result {}
  foreach side {max min} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e-3} {
      error "no path is timed for [dict get {max setup min hold} $side]"
    }
    lappend result [format %.4f [expr {$slack * 1e9}]] [sta::endpoint_violation_count $side]
  }

  puts "FLAT TIMING RESULT $mode $corner setup [lindex $result 0] ns [lindex $result 1] misses hold [lindex $result 2] ns [lindex $result 3] misses unconstrained $unconstrained"

} message]} {
  fail $message
}
