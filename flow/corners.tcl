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
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
