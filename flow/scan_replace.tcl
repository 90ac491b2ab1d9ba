set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavor. Both have D, CLK and QN, so the
# functional connections carry over and SE joins scan_en. SI is tied by the stitch after placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused]} {
  error "no scan twin for [llength $refused] sequential cells: [lrange $refused 0 9]"
}
puts "scan flops: $swapped"

# CLOCK GATE TEST ENABLES
set rewired 0
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_en_net} {
      $test_enable disconnect
      $test_enable connect $scan_en_net
      incr rewired
    }
  }
}
puts "clock gates: $gates, test enables rewired to scan_en: $rewired"

write_db $build/scan.odb
