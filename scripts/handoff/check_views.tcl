set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set views $handoff/$level
set failures 0
set directions {INPUT input OUTPUT output INOUT inout}

proc report {result view message} {
  if {$result ne "PASS"} {
    incr ::failures
  }
  puts "$result $::level [file tail $view]: $message"
}

# The messages of a command, with its error as one of them
proc messages_of {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $command} error]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    append messages "\[ERROR\] $error\n"
  }
  return $messages
}

proc first_problem {messages {kinds WARNING|ERROR}} {
  regexp -line [format {^.*\[(%s)[^\]]*\].*$} $kinds] $messages problem
  return [string range $problem 0 200]
}

# Pins that differ from the netlist's ports by name or direction
proc differences {pins} {
  set found {}
  dict for {name direction} $::netlist_ports {
    if {![dict exists $pins $name]} {
      lappend found "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend found "$name is [dict get $pins $name], not $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $::netlist_ports $name]} {
      lappend found "$name is no port of the netlist"
    }
  }
  return $found
}

proc report_pins {view pins {note ""}} {
  set found [differences $pins]
  if {[llength $found]} {
    report FAIL $view "[llength $found] pins differ from the netlist: [join [lrange $found 0 4] {, }]"
  } else {
    report PASS $view "[dict size $pins] pins match the netlist by name and direction$note"
  }
}

# KIT AND MACRO VIEWS
# Macros handed off beside this level (the partitions and the sensor at the top) are read from
# their folders here, the SRAMs from the kit.
source flow/$level.tcl
set lefs {}
foreach lef $macro_lefs {
  set cell [file rootname [file tail $lef]]
  if {[file isdirectory $handoff/$cell]} {
    set lef $handoff/$cell/$cell.lef
  }
  lappend lefs $lef
}
set macro_lefs $lefs
set libs {}
foreach lib $macro_libs {
  regsub {_ss$} [file rootname [file tail $lib]] {} cell
  if {[file isdirectory $handoff/$cell]} {
    set lib $handoff/$cell/[file tail $lib]
  }
  lappend libs $lib
}
set macro_libs $libs
set messages [messages_of {
  source flow/lef.tcl
  source flow/liberty.tcl
}]
if {[regexp {\[ERROR} $messages]} {
  report FAIL macros "kit and macro views: [first_problem $messages ERROR]"
}

# NETLIST
set netlist $views/$level.v
set netlist_ports {}
if {![file isfile $netlist]} {
  report FAIL $netlist missing
} else {
  set messages [messages_of [list read_verilog $netlist]]
  append messages [messages_of [list link_design $level]]
  if {[regexp {\[ERROR} $messages]} {
    report FAIL $netlist [first_problem $messages ERROR]
  } else {
    foreach bterm [[ord::get_db_block] getBTerms] {
      dict set netlist_ports [$bterm getName] [dict get $directions [$bterm getIoType]]
    }
    report PASS $netlist "$level linked, [dict size $netlist_ports] ports"
  }
}

# CONSTRAINTS
# Both modes are read into one session. The shift SDC then replaces the functional clocks and
# case analysis, and any name that it misses still shows as a warning.
foreach mode {func shift} {
  set sdc $views/${level}_$mode.sdc
  if {![file isfile $sdc]} {
    report FAIL $sdc missing
    continue
  }
  set sdc_file [open $sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {[regexp -line {^\s*source\M} $sdc_text] || [regexp {mean_(clock_)?arrival} $sdc_text]} {
    report FAIL $sdc "sources a file or calls the sign-off helper"
  } elseif {![dict size $netlist_ports]} {
    report FAIL $sdc "no netlist to read it with"
  } else {
    set messages [messages_of [list read_sdc $sdc]]
    if {[regexp {\[(WARNING|ERROR)} $messages]} {
      report FAIL $sdc [first_problem $messages]
    } else {
      set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]]
      report PASS $sdc "reads alone with the netlist, reference pins [llength $references]"
    }
  }
}

# ABSTRACT
set lef $views/$level.lef
set supplies {}
if {![file isfile $lef]} {
  report FAIL $lef missing
} else {
  set messages [messages_of [list read_lef $lef]]
  set master [[ord::get_db] findMaster $level]
  if {[regexp {\[(WARNING|ERROR)} $messages]} {
    report FAIL $lef [first_problem $messages]
  } elseif {$master eq "NULL"} {
    report FAIL $lef "no macro $level"
  } else {
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    set inside {}
    set grounds 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        incr grounds [expr {[$mterm getSigType] eq "GROUND"}]
        continue
      }
      dict set pins $name [dict get $directions [$mterm getIoType]]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
            lappend inside $name
          }
        }
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    if {[llength $inside]} {
      report FAIL $lef "[llength $inside] pins inside the outline: [lrange $inside 0 4]"
    } elseif {!$grounds || $grounds == [llength $supplies]} {
      report FAIL $lef "supply pins $supplies lack a power or a ground pin"
    } else {
      report_pins $lef $pins ", supply pins [lsort $supplies], outline blocked on [lsort -dictionary $blocked]"
    }
  }
}

# TIMING MODELS
# The model lists the supply pins as inputs. The netlist has no supply ports, so the abstract's
# supply pins are left out.
foreach corner {ss tt ff} {
  set liberty $views/${level}_$corner.lib
  if {![file isfile $liberty]} {
    report FAIL $liberty missing
    continue
  }
  # Warnings that compare the model with the abstract or with another corner's model name no file,
  # and are left to the pin comparison below.
  set problems {}
  foreach line [split [messages_of [list read_liberty $liberty]] \n] {
    if {[string match {*\[ERROR*} $line] || ([string match {*\[WARNING*} $line] && [string first $liberty $line] >= 0)} {
      lappend problems $line
    }
  }
  if {[llength $problems]} {
    report FAIL $liberty [lindex $problems 0]
    continue
  }
  set library [sta::find_liberty ${level}_$corner]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell $level]] eq "NULL"} {
    report FAIL $liberty "no cell $level in a library ${level}_$corner"
    continue
  }
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      set name [get_full_name $bit]
      if {$name ni $supplies} {
        dict set pins $name [string map {bidirect inout} [sta::liberty_port_direction $bit]]
      }
    }
  }
  $ports finish
  report_pins $liberty $pins
}

# PARASITICS
foreach corner {ss tt ff} {
  set spef $views/${level}_$corner.spef
  if {![file isfile $spef]} {
    report FAIL $spef missing
    continue
  }
  set spef_file [open $spef]
  set header [read $spef_file 4096]
  close $spef_file
  if {[regexp {\*DESIGN\s+"([^"]*)"} $header -> design] && $design eq $level} {
    report PASS $spef "parasitics of $level, [file size $spef] bytes"
  } else {
    report FAIL $spef "no SPEF header of $level"
  }
}

# LAYOUT
set gds $views/$level.gds
if {![file isfile $gds]} {
  report FAIL $gds missing
} elseif {[catch {exec python3 -c {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))
} $gds} top_cells]} {
  report FAIL $gds "unreadable: $top_cells"
} elseif {$top_cells ne $level} {
  report FAIL $gds "top cells $top_cells"
} else {
  report PASS $gds "top cell $level"
}

if {$failures} {
  puts "$failures hand-off views of $level failed"
  exit 1
}
