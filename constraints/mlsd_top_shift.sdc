# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The partitions' views carry their own derates in their setup and hold arcs, so these lines
# derate only the views' delay arcs (clock to output), which no view derates
# The 128x64 two-port SRAM has only a typical view, so it gets 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds every scan mux on its scan input
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input"]
set_load 4 [all_outputs]

# SAMPLE AND LLR PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 400 [get_ports sample_*]
set_input_delay {*}$core_clock -min 0 [get_ports sample_*]

set_output_delay {*}$core_clock -max 500 [get_ports llr_*]
set_output_delay {*}$core_clock -min 0 [get_ports llr_*]

# APB PORTS
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]

set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# RESETS
# Both raw resets are asynchronous and meet only the first stage of their reset synchronizers,
# so they get a bound and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CROSSINGS
# Toggle handshakes and the alarm synchronizer carry every path between the two clocks, and the
# data words are held stable while the toggle travels, so each path is bounded to one core period
# and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# SCAN
# Chains 0 to 35 pass through the partitions and 36 to 38 hold the top's core flops, all on clk.
# Chain 39 holds the APB flops.
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set apb_scan_input [get_ports {scan_in[39]}]
set apb_scan_output [get_ports {scan_out[39]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs $apb_scan_input]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs $apb_scan_output]

set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set_input_delay {*}$apb_clock -max 2000 $apb_scan_input
set_input_delay {*}$apb_clock -min 0 $apb_scan_input
set_output_delay {*}$apb_clock -max 2000 $apb_scan_output
set_output_delay {*}$apb_clock -min 0 $apb_scan_output
