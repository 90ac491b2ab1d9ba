# Timing figures of the stages from the clock tree on, at each corner.

# The clock root of a clock pin: the port, or the engine clock gate that drives its tree
proc clock_root_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return port
}

# Worst slacks and clock arrivals at each corner. Sign-off holds the registers at ports
# within 50 ps of the mean arrival.
proc report_corners {} {
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -scenes $corner -path_delay $side -format slack_only
    }
  }
  report_tns -max
  report_tns -min

  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set sram [[$inst getMaster] isBlock]
      set group "[clock_root_of $pin] [expr {$sram ? "SRAM" : "flop"}]"
      dict for {corner seconds} $corners {
        dict lappend arrivals [list $corner $group] [expr {$seconds * 1e12}]
        if {!$sram} {
          dict lappend arrivals [list $corner "all flops"] [expr {$seconds * 1e12}]
        }
      }
    }
  }
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    puts [format "clock arrival %-5s %-42s %5d pins  min %5.1f  mean %5.1f  max %5.1f ps" \
      {*}$key [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout
}
