# Clock-pin and tree power of a level's database at the typical corner, with placement
# parasitics and every data pin still, for tree_estimate.py.
set level $::env(LEVEL)
source flow/$level.tcl

suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clocks toggle at their period through every gate, data does not toggle.
set_power_activity -global -activity 0 -duty 0
set_power_activity -input -activity 0 -duty 0

set table [open $::env(TREE_TABLE) w]
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(BUF|INV|SDF|DFF|ICG)} $cell]} {
    puts $table [join [list [get_full_name $inst] $cell [lindex [sta::instance_power $inst $scene] 3]] \t]
  }
}
close $table
write_verilog $::env(TREE_NETLIST)
