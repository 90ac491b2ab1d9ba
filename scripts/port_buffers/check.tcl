# Every data and control port of a partition must meet exactly one buffer at its pin: an input net
# loads one BUF cell and nothing else, an output net is driven by one BUF cell and loads nothing
# else. Clock ports are left out.
set odb $::env(PORT_ODB)
set clock_ports [split $::env(PORT_CLOCKS) " "]
read_db $odb
set block [ord::get_db_block]

proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

set misses 0
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts "MISS $name has no net"
    incr misses
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set other_bterms [expr {[llength [$net getBTerms]] - 1}]
  switch [$bterm getIoType] {
    INPUT {
      incr inputs
      if {[llength $loads] != 1 || [llength $drivers] != 0 || $other_bterms != 0} {
        puts "MISS input $name: [llength $loads] loads, [llength $drivers] drivers, $other_bterms other ports"
        incr misses
      } elseif {![string match BUF* [master_name [lindex $loads 0]]]} {
        puts "MISS input $name: loads [master_name [lindex $loads 0]]"
        incr misses
      }
    }
    OUTPUT {
      incr outputs
      if {[llength $drivers] != 1 || [llength $loads] != 0 || $other_bterms != 0} {
        puts "MISS output $name: [llength $drivers] drivers, [llength $loads] loads, $other_bterms other ports"
        incr misses
      } elseif {![string match BUF* [master_name [lindex $drivers 0]]]} {
        puts "MISS output $name: driven by [master_name [lindex $drivers 0]]"
        incr misses
      }
    }
    default {
      puts "MISS $name: direction [$bterm getIoType]"
      incr misses
    }
  }
}
puts "PORT BUFFERS [file tail $odb]: $inputs inputs, $outputs outputs, [llength $clock_ports] clock ports left out, $misses misses"
if {$inputs == 0 || $outputs == 0} {
  puts "PORT BUFFERS FAIL: no ports read"
  exit 1
}
if {$misses > 0} {
  puts "PORT BUFFERS FAIL"
  exit 1
}
puts "PORT BUFFERS PASS"
