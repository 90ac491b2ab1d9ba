# SPARE CELLS
# One cluster in each square of spare_pitch that holds registers of this level, at their centroid
# (floorplan notes, Spare cells). Gate inputs and flop data inputs share the cluster's low tie.
set spare_mix {
  INVx2_ASAP7_75t_R inv 2
  BUFx2_ASAP7_75t_R buf 1
  NAND2x1_ASAP7_75t_R nand2_ 2
  NOR2x1_ASAP7_75t_R nor2_ 2
  AOI21x1_ASAP7_75t_R aoi21_ 1
  OAI21x1_ASAP7_75t_R oai21_ 1
  AOI22x1_ASAP7_75t_R aoi22_ 1
  OAI22x1_ASAP7_75t_R oai22_ 1
  AO22x1_ASAP7_75t_R mux 1
  XOR2x1_ASAP7_75t_R xor2_ 1
  XNOR2x1_ASAP7_75t_R xnor2_ 1
  SDFHx1_ASAP7_75t_R flop 2
}

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * [$block getDbUnitsPerMicron])}]
set scan_en_net [[$block findBTerm scan_en] getNet]

# REGISTER GATES
# A root gate's enable comes from a flop, through buffers or inverters at most, a register gate's
# from the loads of its registers. The nets behind register gates are clocked only when their
# registers load.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set register_gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [net_driver_inst [[$inst findITerm ENA] getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set driver [net_driver_inst [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    lappend register_gate_nets [[$inst findITerm GCLK] getNet]
  }
}

# REGISTERS BY SQUARE
set squares {}
set free_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  set clock_net [[$inst findITerm CLK] getNet]
  set free [expr {$clock_net ni $register_gate_nets}]
  dict lappend squares $key [list $x $y $clock_net $free]
  if {$free} {
    lappend free_registers [list $x $y $clock_net $free]
  }
}

proc nearest_free {registers x y} {
  set nearest ""
  foreach register $registers {
    if {![lindex $register 3]} {
      continue
    }
    set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  return $nearest
}

# CLUSTERS
# A spare flop takes the clock of the register nearest the centroid, so that it stays on a gated
# branch where the logic around it is gated, and it joins that domain's scan chain. Registers
# behind a register gate are passed over, since a spare flop there would be clocked only when
# that group loads, and equivalence checking could not decide the spare flops' next states (eight
# of them in the engine partition of ac15dd9's build). Where a square holds no other register,
# the nearest one outside it serves.
set cluster 0
set spares 0
foreach key [lsort -dictionary [dict keys $squares]] {
  set registers [dict get $squares $key]
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    incr sum_x [lindex $register 0]
    incr sum_y [lindex $register 1]
  }
  set center_x [expr {$sum_x / [llength $registers]}]
  set center_y [expr {$sum_y / [llength $registers]}]
  set nearest [nearest_free $registers $center_x $center_y]
  if {$nearest eq ""} {
    set nearest [nearest_free $free_registers $center_x $center_y]
  }
  if {$nearest eq ""} {
    error "no register outside a register gate for spare cluster $cluster"
  }
  set clock_net [lindex $nearest 2]

  set prefix spare_$cluster
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {master_name kind count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_en_net }
          SI {}
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }

  # in a row at the centroid, for the legalizer to spread
  set x $center_x
  foreach inst $cells {
    $inst setLocation $x $center_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  lappend spare_clusters [list $prefix $cells $low]
  incr spares [llength $cells]
  incr cluster
}

# Supply pins are joined ahead of do-not-touch, which global_connect skips. The flops stay free,
# since the clock tree builder stops on a do-not-touch sink.
global_connect
foreach entry $spare_clusters {
  lassign $entry prefix cells low
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
set instances [llength [$block getInsts]]
puts [format "spare cells: %d clusters, %d cells, %.2f%% of %d instances" $cluster $spares \
  [expr {100.0 * $spares / $instances}] $instances]

# METAL REVISION
# Each bit's two tie cells stand side by side at the centroid of the bit's loads, and neither
# may be removed, merged or moved apart by repair.
set revision_bits {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_revision\.g_bit\\?\[\d+\\?\])\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set revision_bits $bit $side $inst
  }
}
dict for {bit pair} $revision_bits {
  if {[dict size $pair] != 2} {
    error "$bit has lost one of its tie cells"
  }
  set loads {}
  foreach side {high low} {
    set inst [dict get $pair $side]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $net setDoNotTouch 1
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads [[$load getInst] getLocation]
          }
        }
      }
    }
  }
  if {![llength $loads]} {
    error "$bit drives nothing"
  }
  set sum_x 0
  set sum_y 0
  foreach location $loads {
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  foreach side {high low} {
    set inst [dict get $pair $side]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}
puts "metal revision bits: [dict size $revision_bits]"
