# The kit's SIMPLE libraries put timing groups on output ports
suppress_message STA 1212

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SS corner only, since the stages up to placement time setup alone
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
