set level $::env(LEVEL)
set corner $::env(CORNER)
set build $::env(BUILD)
source flow/$level.tcl

# LIBERTY OF THE CORNER
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# A macro with a view for each corner (the sensor and the partitions at the top) gets its own;
# the SRAMs have a typical view only.
set view [dict get {SS _ss.lib TT _tt.lib FF _ff.lib} $corner]
foreach lib $macro_libs {
  set corner_lib [string map [list _ss.lib $view] $lib]
  read_liberty [expr {[file exists $corner_lib] ? $corner_lib : $lib}]
}

# DESIGN
read_db $::env(ODB)
puts "DATABASE [file normalize $::env(ODB)] [file normalize $::env(SPEF)]"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# The tree is measured as built, so the sign-off derates are taken off.
unset_timing_derate
set_cmd_units -time ps

# Every driver of a net with a load must have parasitics. Outputs that drive nothing (an adder's
# unused sum or carry) have no wire and no entry in the SPEF, and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count"
}
set unannotated 0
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
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # an input port drives the net of its own name
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr dangling
  } elseif {$net eq ""} {
    incr dangling
  } else {
    incr unannotated
  }
}
if {$unannotated + $dangling != $listed} {
  error "unannotated drivers: $listed counted, [expr {$unannotated + $dangling}] read"
}
puts "ANNOTATION $unannotated $partial"
puts "note: $dangling drivers without a load and without parasitics"

# ROOTS
# A clock pin's root is the clock gate that drives its branch, or the port. Buffers and
# inverters are followed back; any other driver is a root of its own.
proc root_of {net} {
  global roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  if {[llength [$net getBTerms]]} {
    set root "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set root "undriven:$name"
    } else {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        set root [root_of [[lindex $inputs 0] getNet]]
      } else {
        set root "[[$inst getMaster] getName]:[$inst getName]"
      }
    }
  }
  set roots($name) $root
  return $root
}

# Arrival of the rising edge at a pin, from the clock's source
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# SINKS
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "UNCLOCKED [get_full_name $pin]"
    continue
  }
  set root [root_of $net]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "flop"}]
  foreach clock [get_property $pin clocks] {
    puts "SINK [get_name $clock] $root $kind [arrival $pin] [get_full_name $pin]"
  }
  if {$kind eq "macro"} {
    set master [[[$iterm getInst] getMaster] getName]
    puts "MACRO $master [get_property $pin slew_max] [get_full_name $pin]"
  }
  if {![llength [get_property $pin clocks]]} {
    puts "UNCLOCKED [get_full_name $pin]"
  }
}

# Insertion of each gate root itself, at its output
foreach name [lsort -unique [lmap {net root} [array get roots] {set root}]] {
  if {[regexp {^[^:]+:(.+)$} $name -> inst_name] && ![string match port:* $name] && ![string match undriven:* $name]} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "$inst_name/[[$iterm getMTerm] getName]"]
        puts "ROOT $name [arrival $pin]"
      }
    }
  }
}
puts "CORNER DONE $corner"
