# The kit's SIMPLE libraries put timing groups on output ports
suppress_message STA 1212

# SLOW AND FAST CORNERS
# From the clock tree on, repair sees both corners of sign-off at once. The 64x28 SRAM has a
# single view, which serves both, and the SDC derates it 10% each way.
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner {slow fast} process {SS FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # A macro with a view of its own for each corner (the sensor and the partitions at the top)
  # gets the fast view at the fast corner.
  foreach lib $macro_libs {
    set fast_lib [string map {_ss.lib _ff.lib} $lib]
    if {$corner eq "fast" && $fast_lib ne $lib && [file exists $fast_lib]} {
      set lib $fast_lib
    }
    read_liberty -corner $corner $lib
  }
}
