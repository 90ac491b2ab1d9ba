set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CLUSTER CONTENTS
# Cell kinds and counts of every cluster, as flow/spares.tcl places them
set kinds {tie 1 inv 2 buf 1 nand2_ 2 nor2_ 2 aoi21_ 1 oai21_ 1 aoi22_ 1 oai22_ 1 mux 1 xor2_ 1 xnor2_ 1 flop 2}
set clusters {}
set list [open $::env(SPARE_LIST) w]
puts $list "level,instance,master,x_um,y_um,cluster"
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  regsub {\d+$} $kind {} kind
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  puts $list [format "%s,%s,%s,%.3f,%.3f,%d" $level [$inst getName] $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $cluster]
  dict lappend clusters $cluster [list $kind $inst]

  # supply, ties and open outputs; a flop's output may feed its scan chain
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        lappend failures "[$inst getName]/$pin is on no supply net"
      }
      continue
    }
    if {$kind eq "tie"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      if {$pin in {CLK SE SI}} {
        if {$net eq "NULL"} {
          lappend failures "[$inst getName]/$pin is open"
        }
      } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
        lappend failures "[$inst getName]/$pin is not on its cluster's tie"
      }
    } elseif {$net ne "NULL"} {
      foreach load [$net getITerms] {
        set load_master [[[$load getInst] getMaster] getName]
        set chain [expr {[[$load getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} $load_master]}]
        if {[$load getInst] ne $inst && !($kind eq "flop" && $chain)} {
          lappend failures "[$inst getName]/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] && $kind ne "flop"} {
        lappend failures "[$inst getName]/$pin drives a port"
      }
    }
  }
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    lappend failures "[$inst getName] is not do-not-touch"
  }
}
close $list

set centers {}
dict for {cluster members} $clusters {
  set counts {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  foreach {kind count} $kinds {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} {
      lappend failures "cluster $cluster holds [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] of $count $kind cells"
    }
  }
  lappend centers [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# REACH
# Every register of the level has a cluster within spare_reach, measured between origins.
set farthest 0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  lassign [$inst getLocation] x y
  set nearest ""
  foreach center $centers {
    set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1]) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    lappend failures "no spare cluster"
    break
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
if {$farthest > $spare_reach} {
  lappend failures [format "register %s is %.1f um from the nearest cluster, above %.1f" $farthest_name $farthest $spare_reach]
}

# METAL REVISION
# Each bit's tie pair stands within 1 um, which the legalizer leaves between them, with exactly one of
# them driving loads.
set bits {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_revision\.g_bit\\?\[\d+\\?\])\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set bits $bit $side $inst
  }
}
dict for {bit pair} $bits {
  if {[dict size $pair] != 2} {
    lappend failures "$bit has one tie cell"
    continue
  }
  set driving 0
  foreach side {high low} {
    set inst [dict get $pair $side]
    if {![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] is not do-not-touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend failures "[$inst getName] is on no supply net"
        }
      } elseif {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        incr driving
        set value [expr {$side eq "high"}]
      }
    }
  }
  if {$driving != 1} {
    lappend failures "$bit is driven by $driving tie cells"
    continue
  }
  set box_high [[dict get $pair high] getBBox]
  set box_low [[dict get $pair low] getBBox]
  set gap_x [expr {max([$box_high xMin] - [$box_low xMax], [$box_low xMin] - [$box_high xMax], 0)}]
  set gap_y [expr {max([$box_high yMin] - [$box_low yMax], [$box_low yMin] - [$box_high yMax], 0)}]
  set gap [expr {double($gap_x + $gap_y) / $dbu}]
  if {$gap > 1.0} {
    lappend failures [format "%s tie cells stand %.3f um apart" $bit $gap]
  }
  puts [format "metal revision %s: %d, tie cells %.3f um apart" $bit $value $gap]
}

puts [format "spares %s: %d clusters, %d cells, registers %d, farthest %.1f um (%s), limit %.1f um" $level \
  [dict size $clusters] [expr {[llength [concat {*}[dict values $clusters]]]}] $registers $farthest $farthest_name $spare_reach]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "MISS $failure"
  }
  puts "SPARES FAIL $level: [llength $failures] misses"
  exit 1
}
puts "SPARES PASS $level"
