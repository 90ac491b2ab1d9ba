set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/placed.odb
source flow/liberty.tcl
source $platform/setRC.tcl
read_sdc constraints/${level}_func.sdc

# A first clock tree, built here for the views alone, so that they carry a tree's insertion
# delay and not that of the unbuffered clock nets. The platform's clock wire estimate is for M5.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Placed views of the partition, so that the top can be floorplanned and placed before the
# partition is routed. The abstract blocks M1 to M6 over the whole box.
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
write_timing_model -library_name ${level}_ss $build/abstract/${level}_ss.lib
