set top $::env(SENSOR_TOP)
set layout $::env(SENSOR_LAYOUT)
set parasitics $::env(SENSOR_PARASITICS)
set corner $::env(SENSOR_CORNER)
set model $::env(SENSOR_MODEL)
set mode $::env(SENSOR_MODE)
set sdc $::env(SENSOR_SDC)
set black_boxes $::env(SENSOR_BLACK_BOXES)
set level_views $::env(SENSOR_LEVEL_VIEWS)
set seq_dir $::env(SENSOR_SEQ_DIR)

proc fail {message} {
  puts "SENSOR TIMING ERROR $message"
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

proc read_parasitics {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set text [captured {read_spef $file}]
  if {[regexp -line {^(Warning|Error).*$} $text problem]} {
    error "$file: $problem"
  }
}

# Worst path of one side through a sensor pin: {slack_ns startpoint endpoint}, or {} without a path
proc worst_path {pin side} {
  set direction [get_property $pin direction]
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  set ends [find_timing_paths $through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set path_end [lindex $ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [list [format %.4f [expr {[$path_end slack] * 1e9}]] $start $end]
}

if {[catch {

  # LIBERTY
  # The sensor's own view of this corner, or the window of the specification: its outputs at the
  # late bound (the slow view) for setup and at the early bound (the fast view) for hold, whatever
  # the corner of the logic around it
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x28 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  foreach {level folder} $level_views {
    read_liberty $folder/${level}_[string tolower $corner].lib
  }
  if {$model eq "view"} {
    read_liberty views/tv_sensor_[string tolower $corner].lib
  } else {
    read_liberty -max views/tv_sensor_ss.lib
    read_liberty -min views/tv_sensor_ff.lib
  }

  # LAYOUT
  # A final netlist with its extracted parasitics, or a placed database with estimated ones, where
  # the named hardened levels may lack a view. Only cells without signal pins (taps, fillers) may
  # lack one otherwise.
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set estimated 1
  } else {
    read_verilog $layout
    link_design $top
    set estimated 0
    set black_boxes {}
  }
  set sensors {}
  foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    if {$cell eq "tv_sensor"} {
      lappend sensors $instance
    } elseif {[$instance liberty_cell] eq "NULL" && $cell ni $black_boxes && [llength [get_pins -quiet -of_objects $instance]]} {
      error "[get_full_name $instance] ($cell) has no timing view"
    }
  }
  if {![llength $sensors]} {
    error "$top holds no tv_sensor"
  }
  if {$estimated} {
    estimate_parasitics -placement
  } else {
    read_parasitics $parasitics
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  set messages [captured {source $sdc}]
  if {[regexp -line {^.*not found.*$} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation

  # The reduced load models were built before the SDC set its loads
  if {$estimated} {
    estimate_parasitics -placement
  } else {
    read_parasitics $parasitics
  }

  # SENSOR PATHS
  # Every data pin of every sensor, setup and hold; a pin without a path fails. The SDC's 5% cell
  # derate applies to the sensor too, so its outputs count from 142.5 ps early and 630 ps late.
  set worst {}
  set timed 0
  foreach sensor $sensors {
    foreach pin [get_pins -of_objects $sensor] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      foreach side {max min} check {setup hold} {
        set found [worst_path $pin $side]
        if {![llength $found]} {
          error "[get_full_name $pin] has no $check path"
        }
        lassign $found slack start end
        puts [format "%-24s %-5s %9s ns  %s to %s" [get_full_name $pin] $check $slack $start $end]
        incr timed
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $slack [get_full_name $pin]]
        }
      }
    }
  }
  foreach check {setup hold} {
    if {![dict exists $worst $check]} {
      error "no $check path through a sensor pin"
    }
  }

  report_checks -through [get_pins -of_objects $sensors] -path_delay max -group_path_count 2 -format full_clock_expanded -digits 4
  report_checks -through [get_pins -of_objects $sensors] -path_delay min -group_path_count 2 -format full_clock_expanded -digits 4

  lassign [dict get $worst setup] setup setup_pin
  lassign [dict get $worst hold] hold hold_pin
  puts "SENSOR TIMING RESULT $mode $corner $model setup $setup ns at $setup_pin hold $hold ns at $hold_pin checks $timed"

} message]} {
  fail $message
}
