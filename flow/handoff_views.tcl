set level $::env(LEVEL)
set build $::env(BUILD)/$level
set corner $::env(CORNER)
set handoff $::env(HANDOFF)/$level
set work $::env(HANDOFF)/work/$level
source flow/$level.tcl
read_db $build/final.odb

# ONE CORNER
# Each timing model is written in a session with its own corner alone. With several corners
# loaded, the fast model took the slow corner's clock-to-output.
suppress_message STA 1212
set process [dict get {slow SS typical TT fast FF} $corner]
set suffix [string tolower $process]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The sensor and the partitions have a view at each corner, the SRAMs one view only.
foreach lib $macro_libs {
  set corner_lib [string map [list _ss.lib _$suffix.lib] $lib]
  if {[file exists $corner_lib]} {
    set lib $corner_lib
  }
  read_liberty $lib
}

# CONSTRAINTS
# The functional SDC without its set_driving_cell, as for the partitions' own views:
# write_timing_model counts the clock port's driving cell into every arc, so a parent would
# read the hold times too optimistic.
set sdc_file [open constraints/${level}_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
file mkdir $work $handoff
set model_sdc $work/${level}_${corner}_model.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build/final.spef

# The model is written before any other timing report. After a report_checks in the same
# session, write_timing_model gave the distributor's clock-to-output arcs 17 ps more at FF
# (212.7 ps to status_windows_dropped[7] at its smallest load, against 195.7 ps in a fresh session
# and 195.7 ps in report_checks itself), which made the top read its hold from the partition
# too optimistic: flat timing missed hold by 11.9 ps where the top's own sign-off read +7.4 ps.
# The model takes none of the level's derates (the same file with none, with 5% and with 50%),
# so flow/view_derate.tcl moves its check arcs by them, and the parent derates the delay arcs.

# TIMING MODEL
write_timing_model -library_name ${level}_$suffix $handoff/${level}_$suffix.lib
set view_lib $handoff/${level}_$suffix.lib
source flow/view_derate.tcl

# ABSTRACT
# The tool blocks every occupied layer, the threshold-voltage layers too, over the extent of
# the shapes. The obstruction is drawn again over the whole outline on the metal layers below the
# supply pins: M1 to M6 in a partition, M1 to M8 at the top, whose M8 straps are not pins.
if {$corner eq "slow"} {
  set abstract $work/$level.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($microns)}]
  set height [expr {[[$block getDieArea] dy] / double($microns)}]
  set blocked_metals [dict get {mlsd_engine_partition 6 mlsd_distributor 6 mlsd_top 8} $level]
  set obstruction "  OBS\n"
  for {set metal 1} {$metal <= $blocked_metals} {incr metal} {
    append obstruction "    LAYER M$metal ;\n      RECT 0 0 $width $height ;\n"
  }
  append obstruction "  END\n"

  set lef_file [open $abstract]
  set lef_text [read $lef_file]
  close $lef_file
  if {[regsub {\n  OBS\n.*?\n  END\n} $lef_text "\n$obstruction" lef_text] != 1} {
    error "$abstract has no obstruction section"
  }
  set lef_file [open $handoff/$level.lef w]
  puts -nonewline $lef_file $lef_text
  close $lef_file
}
