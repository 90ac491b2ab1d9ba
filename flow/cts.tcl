set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/placed.odb
source flow/corners.tcl
source $platform/setRC.tcl
source flow/corner_reports.tcl
source flow/repair_constraints.tcl

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PORT BUFFERS
# Each input port gets a buffer of its own, which sign-off asks for, and behind which hold repair
# can add delay. At the top, outputs get buffers too where any is driven by other logic, a macro or
# a flop.
# A partition's every data and control port meets one buffer at its pin, so that its views give
# the parent a known drive and a small pin load. Output buffers are BUFx4f, sized for the top's
# wires rather than the 4 fF of the partition's SDC. Repair removed or merged such buffers where
# it could (release 1.1's engine partition drove 30 outputs from INVx1 cells with internal loads),
# so the buffers and their port nets are kept from it. repair_design still buffers the net behind
# an input buffer.
if {[info exists port_buffer_cell]} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $port_buffer_cell
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] eq "clk"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
} else {
  buffer_ports -inputs
  set unbuffered_outputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr unbuffered_outputs
      }
    }
  }
  if {$unbuffered_outputs > 0} {
    puts "$unbuffered_outputs outputs are driven by other logic than a buffer"
    buffer_ports -outputs
  }
}

# TIE CELLS
# Each engine had one TIELO cell for 86 loads spread over 80 um, with 390 ps of slew at its far
# loads. Every load gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of the
# registers that feed them. The clock pins of the SRAMs and the sensor come off their clocks
# while the tree is built, and go onto a leaf of the same clock's register tree afterwards. The
# macros named in tree_macros stay on the tree, which balances them by the insertion delay of
# their views.
set tree_sinks {}
if {[info exists tree_macros]} {
  set tree_sinks $tree_macros
}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $tree_sinks} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend macro_clocks $pin [[$pin getNet] getName]
      $pin disconnect
    }
  }
}

# CLOCK TREE
# The engines' clock gates sit at the root, so each engine's gated clock gets a tree of its own
# and the ungated registers a third. The platform estimates clock wires at 51 ohm/um, while the
# tree is routed on M4 to M6 (M5: 19 ohm/um). Dummy loads are left out, since the platform's
# CKINVDC cell has no layout.
# At the top the trunks cross the die, and unbuffered they had 340 ps of wire delay: there the
# builder puts a buffer every clock_buffer_distance.
set_wire_rc -clock -layer M5
set tree_options {}
if {[info exists clock_buffer_distance]} {
  set tree_options [list -distance_between_buffers $clock_buffer_distance]
}
# At the top the registers of a port's tree lie along 400 um of channel and margin. Clustered by
# the buffers' load alone, leaves stood up to 140 um from their sinks (a reset synchronizer was
# clocked 300 ps late through a long leaf wire): there clusters are bounded in size and diameter.
# In the engine partition the builder chose clusters of 10 to 20 sinks within 50 um, one BUFx12
# for every 10 registers, and the tree took a fifth of the partition's standard-cell power at full
# load: there clusters are bounded too, larger and closer.
if {[info exists sink_clustering]} {
  lassign $sink_clustering cluster_size cluster_diameter
  lappend tree_options -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$tree_options

# REGISTERS ON BRANCH NETS
# The builder left a register on a branch net, a buffer short of the rest of its tree (one engine
# flop was clocked 28 ps ahead of all others). Such a register joins the leaf of its tree whose
# buffer is nearest it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set leaf_drivers {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict lappend leaf_drivers $root [list $net {*}[lrange [$driver getAvgXY] 1 2]]
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9]+(?:_[0-9]+)*_(?:_leaf_)?(.+)$} [$net getName] -> root]
      || ![dict exists $leaf_drivers $root]} {
    continue
  }
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match SDF* [$master getName]]} {
      lappend flops $iterm
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set distance inf
    foreach leaf [dict get $leaf_drivers $root] {
      lassign $leaf leaf_net leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) < $distance} {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        set target $leaf_net
      }
    }
    $iterm disconnect
    $iterm connect $target
    puts [format "%s moved from branch net %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$target getName] [expr {$distance / 1000.0}]]
  }
}

# MACRO CLOCK PINS ON THE TREE
# Each macro clock pin joins the leaf net of its own clock whose buffer is nearest the pin, so
# that it is clocked with the registers around it. The leaf nets are named after the tree's root
# net. Where sram_clock_stage is ahead, the pin gets a buffer of its own beside it, driven from
# the net that feeds the leaf's branch buffer, so that it is clocked with the branch buffers: the
# SRAM views ask 50 ps of hold, and from the leaf itself the distributor's SRAMs were clocked after
# their write registers and took 419 hold buffers. Wired to the branch net itself, each SRAM's
# 25 fF clock pin gave its branch 70 ps of slew at SS and clocked that branch's leaves 45 ps late,
# which was most of the distributor's 68 ps of skew. Where it is buffered, the macro pins of a leaf
# get a buffer of their own: at the top the reorder SRAMs' clock pins on a shared leaf gave its
# flops 108 ps of slew at SS.
set dbu [$block getDbUnitsPerMicron]
set ahead_index -1
set sram_leaves {}
set sram_locations {}
foreach {pin clock_net} $macro_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance inf
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
      continue
    }
    # A port's registers hang on a net of its own, named after the port's with _regs.
    if {$root ne $clock_net && $root ne "${clock_net}_regs"} {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || $flops == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest $net
      set nearest_driver $driver
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $clock_net for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  if {[info exists sram_clock_stage] && $sram_clock_stage eq "ahead"} {
    set branch_driver [net_driver [[[$nearest_driver getInst] findITerm A] getNet]]
    set feed [[[$branch_driver getInst] findITerm A] getNet]
    $pin connect $feed
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [$feed getName] \
      -load_pins [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clkbuf_macro_ahead_[incr ahead_index]
    puts [format "%s/%s clock from its own buffer on %s, %.1f um from the leaf" [[$pin getInst] getName] \
      [[$pin getMTerm] getName] [$feed getName] [expr {$distance / 1000.0}]]
    continue
  }
  $pin connect $nearest
  dict lappend sram_leaves [$nearest getName] "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  dict set sram_locations [$nearest getName] [list $pin_x $pin_y]
  puts [format "%s/%s clock from %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$nearest getName] [expr {$distance / 1000.0}]]
}
if {[info exists sram_clock_stage] && $sram_clock_stage eq "buffered"} {
  set index 0
  dict for {net_name pins} $sram_leaves {
    lassign [dict get $sram_locations $net_name] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $net_name -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_macro_$index
    incr index
  }
}

# A level's own tree work, where it has a script of its own
if {[file exists flow/cts_$level.tcl]} {
  source flow/cts_$level.tcl
}
detailed_placement

# POST-TREE CONSTRAINTS
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/repair_constraints.tcl
estimate_parasitics -placement
report_corners
report_clock_skew

# REPAIR
# Both corners at once. Hold gets 10 ps of margin, since flat timing reads a block's hold 4 to
# 6 ps worse. More would cost the input ports their setup at the slow corner: their window is
# about 60 ps wide at the fast corner, and the hold buffers are twice as slow at the slow one.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_corners
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area

write_db $build/cts.odb
