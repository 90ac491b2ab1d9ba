set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# A flop's clock domain is the input port that its clock comes from, through clock gates,
# buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chains are cut in strips along the edge that holds the scan pins. Each chain runs away from
# the edge through the inner half of its strip and back through the outer half.
proc edge_position {x y} {
  global pin_edge die_width die_height
  switch $pin_edge {
    bottom { return [list $x $y] }
    top { return [list $x [expr {$die_height - $y}]] }
    left { return [list $y $x] }
    right { return [list $y [expr {$die_width - $x}]] }
  }
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list {*}[edge_position $x $y] $inst]
  }
}
foreach root [dict keys $domains] {
  if {![dict exists $scan_ports $root]} {
    error "flops on clock $root, which has no scan ports"
  }
}

# CHAIN ORDER
set chain_file [open $build/scan_chains.txt w]
dict for {root bits} $scan_ports {
  if {![dict exists $domains $root]} {
    error "no flops on clock $root"
  }
  set flops [lsort -real -index 0 [dict get $domains $root]]
  set count [llength $flops]
  set chains [llength $bits]
  set longest [expr {($count + $chains - 1) / $chains}]
  if {$longest > $scan_chain_limit} {
    error "$count flops on $root need chains of $longest, above $scan_chain_limit"
  }

  set ports {}
  foreach bit $bits {
    set pin [[$block findBTerm "scan_in\[$bit\]"] getBBox]
    lappend ports [list [lindex [edge_position [$pin xMin] [$pin yMin]] 0] $bit]
  }
  set ports [lsort -real -index 0 $ports]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]

    # At the top a strip that spans the die center turns there, so that its chain crosses the
    # center once instead of at every change of side between flops of similar height.
    if {[info exists scan_turn_at_center] && $scan_turn_at_center} {
      set center [lindex [edge_position [expr {$die_width / 2}] [expr {$die_height / 2}]] 0]
      if {[lindex $strip 0 0] < $center && [lindex $strip end 0] >= $center} {
        set middle $center
      }
    }
    set inner {}
    set outer {}
    foreach flop $strip {
      if {[lindex $flop 0] < $middle} {
        lappend inner $flop
      } else {
        lappend outer $flop
      }
    }
    set order [concat [lsort -real -index 1 $inner] [lsort -real -decreasing -index 1 $outer]]
    set order [lmap flop $order {lindex $flop 2}]

    # The last flop drives scan_out, so it must never be a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }

    # STITCH
    set bit [lindex $ports $chain 1]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    set length 0
    set crossings 0
    lassign {} last_x last_y
    set side [expr {[$scan_in getBBox] ne "NULL" && [[$scan_in getBBox] xMin] < $die_width / 2}]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
      lassign [$flop getLocation] x y
      if {$last_x ne ""} {
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      lassign [list $x $y] last_x last_y
      if {($x < $die_width / 2) != $side} {
        incr crossings
        set side [expr {!$side}]
      }
    }

    # scan_out is tied low in the RTL. A port on a shared constant net gets a net of its own, and a
    # constant driver of its own goes. A buffer from the last QN then drives the port.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set port_net [$scan_out getNet]
    # The port keeps its net, and whatever else shares the constant moves to a net of its own:
    # the timer follows moved cell pins, where it loses a moved port.
    if {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] > 2} {
      set constant_net [odb::dbNet_create $block "scan_out_constant_$bit"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $constant_net
      }
      foreach bterm [$port_net getBTerms] {
        if {$bterm ne $scan_out} {
          error "scan_out\[$bit\] shares its net with port [$bterm getName]"
        }
      }
    } else {
      foreach iterm [$port_net getITerms] {
        set old_driver [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$old_driver getMaster] getName]]} {
          error "scan_out\[$bit\] is driven by [$old_driver getName], not by a constant"
        }
        odb::dbInst_destroy $old_driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    set scan_out_west [expr {[[$block findBTerm "scan_out\[$bit\]"] getBBox] ne "NULL" && [[[$block findBTerm "scan_out\[$bit\]"] getBBox] xMin] < $die_width / 2}]
    if {$scan_out_west != $side} {
      incr crossings
    }
    puts [format "scan chain %2d: %s, %d flops, %.0f um, %d crossings of the die center" $bit $root [llength $order] [expr {$length / 1000.0}] $crossings]
    puts $chain_file "chain $bit $root [llength $order]"
    foreach flop $order {
      puts $chain_file [$flop getName]
    }
  }
}
close $chain_file

# Tie cells whose last load was a scan_out driver. The metal revision's spare ties are kept.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
