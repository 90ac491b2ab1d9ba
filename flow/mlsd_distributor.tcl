set platform $::env(FLOW_HOME)/platforms/asap7

# MACROS
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib]

# FLOORPLAN
set die_width 44.0
set die_height 124.47
set core_margin 1.08
set utilization_range {0.50 0.62}
set macro_halo {fakeram_256x64 2.0}
# edge of the scan pins, where chains start and end
set pin_edge right

# POWER
set supply_pin_layer M6

# SCAN
# scan_in and scan_out bits for the chains of each clock domain
set scan_ports {clk {0 1 2 3}}
set scan_chain_limit 1000

# PORTS
set port_buffer_cell BUFx4f_ASAP7_75t_R

# PLACEMENT
set place_density 0.64
# side of the square that gets one spare cluster, um
set spare_pitch 28
# every register has a cluster within this distance, um
set spare_reach 28
set signal_layers M2-M6
set clock_layers M4-M6
# inputs bounded by set_max_delay, with no input delay
set asynchronous_inputs {}

# CLOCK TREE
# The SRAMs' clock pins join the net one buffer ahead of the leaf nearest them.
set sram_clock_stage ahead
