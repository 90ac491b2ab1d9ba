# SRAM CLOCK PINS
# Each SRAM's 25 fF clock pin shared a leaf with 20 to 30 flops, and after extraction with the via
# resistances the far flops of such a leaf saw 72 ps of slew at TT (sign-off allows 60). The pin
# gets a buffer of its own beside it, fed from the net that feeds its leaf's buffer, so that it
# stays at the leaf's depth and the leaf keeps its flops alone.
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set feed [[[[net_driver $net] getInst] findITerm A] getNet]
    lassign [$iterm getAvgXY] found x y
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $feed
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [$feed getName] -load_pins [list $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_sram_$sram_index
    puts [format "%s clock from its own buffer on %s" $pin_name [$feed getName]]
    incr sram_index
  }
}
