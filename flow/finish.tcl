set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/routed.odb

# FILL
# Every gap in every row is filled, so that each n-well runs on to a tap. Plain fillers only: the
# DECAP cells carry M1 shapes that the routed wires were not kept clear of. The placer takes the
# filler of each gap's threshold flavor.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# SUPPLY PINS
# global_connect skips cells marked do-not-touch, so the partitions' port buffers are released for
# it and marked again. Release 1.2's first sign-off runs found all 295 of the distributor's on no
# supply net.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS
# KLayout reads the DEF with the platform's layer map and places the kit's cells as instances.
# The technology file's LEF paths count from the DEF's folder, or the signal vias are lost with
# only a warning. The SRAMs and the sensor have no layout, so their cells stay empty: black boxes
# at sign-off.
set technology $build/klayout.lyt
set cell_lefs {}
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $technology --reference-dir $build \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef {*}$cell_lefs {*}$macro_lefs
# The partitions' cells stay empty as well. flow/gds_single_cells.py places their layouts
# afterwards and renames their own vias, since KLayout would join the top's and each partition's
# generated vias of one name into one cell.
set empty_masters {}
if {[info exists black_boxes]} {
  set empty_masters $black_boxes
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend empty_masters [[$inst getMaster] getName]
  }
}
set empty_cells {}
foreach name [lsort -unique $empty_masters] {
  lappend empty_cells "^$name\$"
}
set ::env(GDS_ALLOW_EMPTY) [join $empty_cells |]
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$technology -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stdout

# EXTRACTED TIMING
# The functional mode as sign-off reads it, with scan_en held at 0. One SPEF, read for each
# corner: read once, the fast corner's hold came out 6 ps off.
source flow/corners.tcl
source flow/corner_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_corners
report_clock_skew
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
