# HOLD MARGINS AT THE TOP
# Repair reads two kinds of hold path harder than the top's own sign-off, since flat timing reads
# them worse. Sign-off itself still reads the SDC alone.

# Input ports 25 ps early. Their budgets count from the mean clock arrival of the top's own
# registers, 343.6 ps at FF, while flat timing takes the mean over every level's registers,
# 324.8 ps. scan_in[36] met hold by 1.7 ps in the top's sign-off and missed by 17.1 ps flat.
set input_hold_margin 25
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]
set apb_scan_input [get_ports {scan_in[39]}]
set core_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $apb_scan_input]
set_input_delay {*}$core_clock -min -$input_hold_margin [get_ports sample_*]
set_input_delay {*}$core_clock -min -$input_hold_margin $core_scan_inputs
set_input_delay {*}$apb_clock -min -$input_hold_margin [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_clock -min -$input_hold_margin $apb_scan_input

# The partitions' clock-to-output arcs 10% early instead of 5%. At FF the distributor's view
# gives 188.6 ps from its clk pin to status_windows_issued[22], where flat timing reads 181.7 ps
# over the same registers and buffers, so the status paths met hold by 8.5 ps in the top's
# sign-off and by 0.1 ps flat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/mlsd_engine_partition */mlsd_distributor}]
