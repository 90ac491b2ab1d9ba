# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The 64x28 SRAM has only a typical view, so it gets 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# MODE
# Functional mode holds every scan mux on its data input
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input"]
set_load 4 [all_outputs]

# CORE INTERFACE
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# feed from registers of the distributor, the index from the top
set edge_inputs [get_ports {feed_* partition_index*}]
set_input_delay {*}$core_clock -max 700 $edge_inputs
set_input_delay {*}$core_clock -min 0 $edge_inputs

# reset from the synchronizer in the top's south arm
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# results and busy flags to the top
set edge_outputs [get_ports {result_* status_*}]
set_output_delay {*}$core_clock -max 700 $edge_outputs
set_output_delay {*}$core_clock -min 0 $edge_outputs

# SCAN
set_input_delay {*}$core_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
# scan_out follows the last flop of a chain and has no function while scan_en is 0, so its setup
# is timed in shift only
set_false_path -setup -to [get_ports scan_out*]
# scan_in carries the shift clock's budget and reaches only scan flops' SI pins, which scan_en = 0
# leaves unselected, so its setup is timed in shift only
set_false_path -setup -from [get_ports scan_in*]
