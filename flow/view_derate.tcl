# Each check table of the view is moved by the change in its port's worst slack when the level's
# derates are removed, with the port's arrival pinned to its clock edge. Sourced with view_lib set,
# right after write_timing_model.

# CHECKED PORTS AND THEIR CLOCK PINS
set lib_file [open $view_lib]
set lines [split [read $lib_file] "\n"]
close $lib_file
set pin ""
set clock_pin ""
set related {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock_pin]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_} $line]} {
    dict set related $pin $clock_pin {}
  }
}

# PORT ARRIVALS AT THE CLOCK EDGE
# Outputs are left unconstrained. At the top that leaves the APB outputs' delays in place, which
# reference a register, so the worst paths from the APB inputs end at outputs: each port's worst
# check is taken from its 100 worst paths.
unset_output_delay [all_outputs]
set clock_of_pin {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_pin [get_full_name $source] $clock
  }
}
set checked {}
dict for {pin clock_pins} $related {
  set clock_pin [lindex [dict keys $clock_pins] 0]
  if {[dict size $clock_pins] != 1 || ![dict exists $clock_of_pin $clock_pin]} {
    continue
  }
  set port [get_ports $pin]
  unset_input_delay $port
  set_input_delay 0 -clock [dict get $clock_of_pin $clock_pin] $port
  lappend checked $port
}

# WORST SLACKS WITH AND WITHOUT DERATES
set slacks {}
foreach derated {1 0} {
  if {!$derated} {
    unset_timing_derate
  }
  foreach port $checked {
    foreach edge {rise fall} {
      foreach side {max min} {
        # A port with no check at all (the top's raw resets) takes its worst bound instead
        set key [list [get_name $port] $edge $side $derated]
        set bound ""
        foreach path [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 100] {
          set slack [get_property $path slack]
          if {[$path is_path_delay]} {
            if {$bound eq "" || $slack < $bound} {
              set bound $slack
            }
          } elseif {[$path is_check]} {
            if {![dict exists $slacks {*}$key] || $slack < [dict get $slacks {*}$key]} {
              dict set slacks {*}$key $slack
            }
          }
        }
        if {![dict exists $slacks {*}$key] && $bound ne ""} {
          dict set slacks {*}$key $bound
        }
      }
    }
  }
}

# SHIFT OF EACH CHECK TABLE
set shifts {}
dict for {port edges} $slacks {
  dict for {edge sides} $edges {
    dict for {side values} $sides {
      if {[dict exists $values 1] && [dict exists $values 0]} {
        set shift [expr {[dict get $values 0] - [dict get $values 1]}]
        dict set shifts $port [dict get {max setup min hold} $side] $edge $shift
      }
    }
  }
}

# REWRITE
set pin ""
set check ""
set edge ""
set moved 0
set missing {}
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> check]} {
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(.*?values\()(.*)$} $line -> head rest]} {
    if {![dict exists $shifts $pin $check $edge]} {
      lappend missing "$pin $check $edge"
    } else {
      set shift [dict get $shifts $pin $check $edge]
      set moved_rest ""
      while {[regexp -indices {\-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $rest span]} {
        lassign $span first last
        append moved_rest [string range $rest 0 [expr {$first - 1}]]
        append moved_rest [format %.5f [expr {[string range $rest $first $last] + $shift}]]
        set rest [string range $rest [expr {$last + 1}] end]
      }
      set line $head$moved_rest$rest
      incr moved
    }
  }
  lappend result $line
}
if {[llength $missing]} {
  error "$view_lib: [llength $missing] check tables left underated, no check found from their port ([lrange $missing 0 3])"
}
set lib_file [open $view_lib w]
puts -nonewline $lib_file [join $result "\n"]
close $lib_file
puts "$view_lib: $moved check tables moved by the level's derates"
