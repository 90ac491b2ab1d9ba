set level $::env(LEVEL)
set build $::env(BUILD)/$level
set corner $::env(CORNER)
source flow/$level.tcl
read_db $build/final.odb

# ONE CORNER
# Each timing view is written in a session with its own corner alone. With several corners
# loaded, the fast view took the slow corner's clock-to-output, which hides hold misses at the top.
suppress_message STA 1212
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# CONSTRAINTS
# The functional SDC without its set_driving_cell: write_timing_model counts the clock port's
# driving cell into every arc (about 25 ps), so the top would read the partition's hold too
# optimistic. The top's own SDC drives the partition's pins.
set sdc_file [open constraints/${level}_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
file mkdir $build/views
set view_sdc $build/views/${level}_${corner}.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $build/final.spef

# The model is written before any other timing report. After a report_checks in the same
# session, write_timing_model gave the distributor's clock-to-output arcs 17 ps more at FF
# (212.7 ps to status_windows_dropped[7] at its smallest load, against 195.7 ps in a fresh session
# and 195.7 ps in report_checks itself), which made the top read its hold from the partition
# too optimistic: flat timing missed hold by 11.9 ps where the top's own sign-off read +7.4 ps.
# The model takes none of the level's derates (the same file with none, with 5% and with 50%),
# so flow/view_derate.tcl moves its check arcs by them, and the parent derates the delay arcs.

# VIEWS
# The abstract blocks M1 to M6 over the whole box, and is written once, with the slow view.
set view ${level}_[string tolower $process]
write_timing_model -library_name $view $build/views/$view.lib
set view_lib $build/views/$view.lib
source flow/view_derate.tcl
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
