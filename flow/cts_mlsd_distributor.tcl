# SRAM CLOCK BUFFERS
# The ring's two SRAMs are clocked ahead of their write registers from a BUFx12 of their own
# (sram_clock_stage ahead, flow/cts.tcl). In the release 1.1 build (make signoff in an empty
# folder at b7e462c) the own clock tree check read their clock pins at 187.1 and 189.3 ps at SS
# and the flops at 213.0 to 249.4 ps, a skew of 62.3 ps over all registers against the
# specification's 60 ps, where the flops alone spread 36.4 ps. On that routed database with its
# sign-off parasitics, a BUFx4f in place of each BUFx12 clocked the pins 16.4 and 16.0 ps later
# at SS with 76 ps of slew (BUFx6f: 1.7 ps later; BUFx4: 29 ps), which still leaves them ahead
# of the earliest flop, and the paths from and to the SRAMs kept more than 600 ps of setup slack.
# Their hold at FF is repaired after the tree as before.
set sram_ahead_buffer BUFx4f_ASAP7_75t_R
set sram_ahead_master [[ord::get_db] findMaster $sram_ahead_buffer]
if {$sram_ahead_master eq "NULL"} {
  error "no master $sram_ahead_buffer"
}
set resized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_ahead_* [$inst getName]] \
      || [string match */clkbuf_macro_ahead_* [$inst getName]]} {
    $inst swapMaster $sram_ahead_master
    puts "[$inst getName] now $sram_ahead_buffer"
    incr resized
  }
}
if {$resized != 2} {
  error "$resized SRAM clock buffers found ahead of the leaves, where the ring has 2 SRAMs"
}
