# PARTITION CLOCK PINS
# The tree builder wired the partitions' clock pins straight from its branch buffers, up to 150
# um away: the engine partitions' pins saw 225 ps of slew at SS, and a hold path inside engine
# partition 0 that passes alone by 8.8 ps failed flat timing by 4 ps. Each pin gets a buffer of
# its own partition_clock_offset outside the pin, so that it sees no worse a slew than the BUFx4
# that drives it in the partition's own constraints.
if {[info exists partition_clock_offset]} {
  set offset [expr {round($partition_clock_offset * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $tree_sinks} {
      continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    switch [expr {min(abs($y - [$box yMin]), abs($y - [$box yMax])) < min(abs($x - [$box xMin]), abs($x - [$box xMax]))}] {
      1 { set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? $y - $offset : $y + $offset}] }
      0 { set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - $offset : $x + $offset}] }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [[$pin getNet] getName] -load_pins [list [$inst getName]/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_pin_[$inst getName]
  }
}

# FAR REGISTERS
# The tree builder hung a few of the top's own registers on leaves far from them: the datapath
# gate's enable flop in the east channel hung on a leaf at the west side channel 190 um away, and
# was clocked at 825 ps at SS against 640 to 700 ps for the rest of the top's registers. A
# register farther than clock_wire_limit from its leaf buffer joins the net ahead of the leaf,
# on its own way from the clock root, whose arrival plus 0.83 ps/um to the register (a buffered
# clock wire at SS) comes nearest the middle of the other registers' spread. Its new wire is
# buffered below. Aimed at their mean, which the gated datapath registers hold low, the two such
# registers of the closing build landed 20 ps ahead of all others and set the skew.
if {[info exists clock_wire_limit]} {
  set ::clock_tree_built 1
  source flow/repair_constraints.tcl
  estimate_parasitics -placement
  set arrivals {}
  set far {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [[net_driver [$iterm getNet]] getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_wire_limit * $dbu} {
      lappend far $iterm
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
  set far_index 0
  set far_buffers {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set best $net
    set best_error inf
    while {[set driver [net_driver $net]] ne ""} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set estimate [expr {$arrival + 0.83 * (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {abs($estimate - $register_middle) < $best_error} {
        set best_error [expr {abs($estimate - $register_middle)}]
        set best $net
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$best ne [$iterm getNet]} {
      puts [format "far register %s/%s moved from %s to %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$best getName]]
      $iterm disconnect
      $iterm connect $best
      lassign [[net_driver $best] getAvgXY] found driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_wire_limit * $dbu} {
        lappend far_buffers [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  estimate_parasitics -placement
  # A far register whose new driver is far gets its own buffer beside it. The datapath enable
  # flop, east of the sensor, hung on the register tree's root west of it: the wire buffer that
  # split the crossing landed in the rows' gap at the sensor and was legalized 100 um south, and
  # the flop's pin read 63 ps of slew at TT (sign-off allows 60).
  foreach item $far_buffers {
    lassign $item pin_name x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list $pin_name] -location [list $x $y] \
      -buffer_name clkbuf_far_[incr far_index]
    puts "far register $pin_name: buffer beside it"
  }
  if {[llength $far_buffers] > 0} {
    estimate_parasitics -placement
  }
}

# LONG CLOCK WIRES
# At the top the port's own registers spread along the channels, and leaf wires of the register
# tree ran up to 150 um.
if {[info exists clock_wire_limit]} {
  repair_clock_nets -max_wire_length $clock_wire_limit
}

# SLOW LEAVES
# A leaf of the top's register tree drove 14 status flops spread over 40 um, with 57 ps of slew
# at TT before routing (sign-off allows 60 ps after extraction). Where a leaf's slew at the slow
# corner passes clock_leaf_slew, its registers are cut into groups of at most eight within 15 um,
# and each group gets a buffer at its center.
proc split_group {group} {
  if {[llength $group] <= 1} {
    return [list $group]
  }
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] <= 8 && max($width, $height) <= 15000} {
    return [list $group]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}
if {[info exists clock_leaf_slew]} {
  estimate_parasitics -placement
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set worst 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $name $x $y]
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
      }
    }
    if {$driver ne "" && [llength $sinks] > 1 && $worst > $clock_leaf_slew} {
      lappend split_nets [$net getName] $sinks
    }
  }
  set index 0
  foreach {net_name sinks} $split_nets {
    set groups [split_group $sinks]
    puts [format "clock net %s: %d registers in %d groups" $net_name [llength $sinks] [llength $groups]]
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group] / double($dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group] / double($dbu)}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $net_name -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $x $y] -buffer_name clkbuf_split_$index
      incr index
    }
  }
}
# LEVEL BALANCE
# The tree builder balanced the partitions by their views' insertion before their clock pins got
# buffers of their own, which left their registers later than the top's (about 55 ps at SS before
# routing). Where partition_balance is set, the top's own branches get buffers ahead of them until
# the partitions' register mean (clock pin plus the view's max_clock_tree_path) and the top's
# register mean differ by less than it, with the top's mean taken top_clock_estimate_late earlier
# than the placement estimate, as routing put it.
proc view_insertion {master_name} {
  global macro_libs
  foreach lib $macro_libs {
    if {[file tail $lib] ne "${master_name}_ss.lib"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "no max_clock_tree_path in the slow view of $master_name"
}
proc level_means {} {
  global block tree_sinks
  estimate_parasitics -placement
  set top {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend top [get_property $pin arrival_max_rise]
    }
  }
  set copies {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master in $tree_sinks && $master ne "tv_sensor"} {
      lappend copies [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + [view_insertion $master]}]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [expr {[tcl::mathop::+ {*}$copies] / [llength $copies]}]]
}
# The driver's input net of a net, or NULL at the port
proc upstream {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          return [list [$input getNet] $input]
        }
      }
    }
  }
  return NULL
}
if {[info exists partition_balance]} {
  set ::clock_tree_built 1
  source flow/repair_constraints.tcl
  for {set round 0} {$round < 3} {incr round} {
    lassign [level_means] top_mean copy_mean
    puts [format "level balance: top registers %.1f ps, partition registers %.1f ps at the slow corner" $top_mean $copy_mean]
    if {$copy_mean - ($top_mean - $top_clock_estimate_late) < $partition_balance} {
      break
    }
    # Nets on the partitions' way from the clock port
    set shared {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $tree_sinks && [[$inst getMaster] getName] ne "tv_sensor"} {
        set net [[$inst findITerm clk] getNet]
        while {$net ne "NULL"} {
          dict set shared [$net getName] 1
          set net [lindex [upstream $net] 0]
        }
      }
    }
    # Where each of the top's own registers leaves that way
    set branches {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set net [$iterm getNet]
      set load $iterm
      while {$net ne "NULL" && ![dict exists $shared [$net getName]]} {
        lassign [upstream $net] net load
      }
      if {$net ne "NULL"} {
        dict set branches [$net getName] "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
      }
    }
    set index 0
    dict for {net_name loads} $branches {
      set first [[ord::get_db_block] findITerm [lindex [dict keys $loads] 0]]
      lassign [$first getAvgXY] found x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net $net_name -load_pins [dict keys $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_balance_${round}_$index
      incr index
    }
    puts "level balance: $index branches of the top's own registers delayed"
  }
}


# EARLY REGISTERS
# A far register moved to the register tree's root above came out ahead of every other register:
# in release 1.3's first build the datapath gate's enable flop, whose wire from the root the
# long-wire repair buffered with fast cells, was clocked at 580.9 ps at SS after routing against
# 617.0 ps for the earliest other register, and set the top's clk skew at 159.1 ps (the
# specification's Clock tree targets give 150). The placement estimate showed the same gap (649.1
# against 685.8 ps at the tree stage). Where one of the top's own registers on clk is earlier
# than the fifth percentile of their arrivals by more than clock_early_limit, it gets a buffer
# beside its clock pin, one a round, until none is. The tree builder takes no latency on a pin,
# so the buffers are placed by hand.
if {[info exists clock_early_limit]} {
  set ::clock_tree_built 1
  source flow/repair_constraints.tcl
  set early_index 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend arrivals [list [get_property $pin arrival_max_rise] $iterm]
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set floor [expr {[lindex $arrivals [expr {[llength $arrivals] / 20}] 0] - $clock_early_limit}]
    set early {}
    foreach item $arrivals {
      if {[lindex $item 0] < $floor} {
        lappend early $item
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach item $early {
      lassign $item arrival iterm
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [list $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_early_[incr early_index]
      puts [format "early register %s: %.1f ps against a floor of %.1f ps, buffer %d beside it" \
        $pin_name $arrival $floor $early_index]
    }
  }
  estimate_parasitics -placement
}
