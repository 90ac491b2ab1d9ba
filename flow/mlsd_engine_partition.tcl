set platform $::env(FLOW_HOME)/platforms/asap7

# MACROS
set macro_lefs [list $platform/lef/fakeram7_64x28.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_64x28.lib]

# FLOORPLAN
set die_width 143.964
set die_height 93.96
set core_margin 1.08
set utilization_range {0.50 0.62}
set macro_halo {fakeram7_64x28 2.0}
# edge of the scan pins, where chains start and end
set pin_edge bottom
# pin-free length of the south edge at the corner nearest the die center, um
set pin_corner_clearance 14.0

# POWER
set supply_pin_layer M6

# SCAN
# scan_in and scan_out bits for the chains of each clock domain
set scan_ports {clk {0 1 2 3 4 5 6 7}}
set scan_chain_limit 1000

# PORTS
set port_buffer_cell BUFx4f_ASAP7_75t_R

# PLACEMENT
set place_density 0.64
# side of the square that gets one spare cluster, um
set spare_pitch 20
# every register has a cluster within this distance, um
set spare_reach 20
set signal_layers M2-M6
set clock_layers M4-M6
# inputs bounded by set_max_delay, with no input delay
set asynchronous_inputs {}

# CLOCK TREE
# Clusters of up to 30 registers within 20 um. Clusters of 40 within 25 um behind BUFx8 leaves
# took 0.5 mW less at full load, but spread the registers' clock arrivals over 64 ps at SS at the
# tree stage, against 32 ps.
set sink_clustering {30 20}
