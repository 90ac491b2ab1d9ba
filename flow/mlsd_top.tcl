set platform $::env(FLOW_HOME)/platforms/asap7

# MACROS
# The partitions' views are those of their routed layouts.
set partition_views $::env(BUILD)
set macro_lefs [list \
  $platform/lef/fakeregfile_128x64.lef \
  views/tv_sensor.lef \
  $partition_views/mlsd_engine_partition/views/mlsd_engine_partition.lef \
  $partition_views/mlsd_distributor/views/mlsd_distributor.lef]
set macro_libs [list \
  $platform/lib/NLDM/fakeregfile_128x64.lib \
  views/tv_sensor_ss.lib \
  $partition_views/mlsd_engine_partition/views/mlsd_engine_partition_ss.lib \
  $partition_views/mlsd_distributor/views/mlsd_distributor_ss.lib]
# macros with no layout, at this level and inside the partitions
set black_boxes {fakeregfile_128x64 tv_sensor fakeram7_64x28 fakeram_256x64}

# FLOORPLAN
set die_width 419.84
set die_height 209.92
set core_margin 1.08
# The macros take 68.4% of the die (the engine copies, the distributor, the reorder SRAMs and the
# sensor) and the top's own cells about 2% after placement.
set utilization_range {0.30 0.75}
set macro_halo {fakeregfile_128x64 2.0 tv_sensor 2.0 mlsd_engine_partition 0.0 mlsd_distributor 0.0}
set channel 12.0
set side_channel 10.0
set column_width 44.0
# rowless strip beside the sensor's halo at both sides, where the channel's nets climb to M6, um
set sensor_clearance 6.0
# rowless length of the vertical channel's arms beyond the sensor's halo, um (all of them)
set sensor_arm_clearance 90.0

# SCAN
# edge of the scan pins, where chains start and end
set pin_edge bottom
# scan_in and scan_out bits for the chains of each clock domain
set scan_ports {clk {36 37 38} apb_clk {39}}
set scan_chain_limit 1000
# a strip of flops on both sides of the die center turns there
set scan_turn_at_center 1

# PLACEMENT
set place_density 0.60
# side of the square that gets one spare cluster, um
set spare_pitch 24
# every register has a cluster within this distance, um
set spare_reach 24
set timing_driven_placement 1
# repeater spacing on long nets, um
set max_wire_length 60
set signal_layers M2-M7
set clock_layers M4-M7

# ROUTING
# the global router's cells: a grid from the die's origin in steps of this size on this platform, um
set routing_cell 0.57
# Global routing adjustment on M2 to M6. Every net that passes the die center crosses the strips
# beside the sensor on M6, 21 global-routing cells of 8 tracks at 0.10, and that overflowed.
set sensor_crossing_adjustment 0.0
# The global router filled M2 with the channels' long nets, up to 100 um of wire behind a single
# buffer (529 ps at SS). With less of M2 and M3 it takes them to M4 and M6.
set layer_adjustments {M2 0.5 M3 0.3}

# CLOCK TREE
# buffer spacing on the trunks, um
set clock_buffer_distance 60
# The partitions and the sensor are sinks of the tree. Hung on the nearest apb_clk leaf after the
# tree was built, the sensor's clock pin was 135 um from it.
set tree_macros {mlsd_engine_partition mlsd_distributor tv_sensor}
# sinks per leaf cluster and the cluster's diameter, um
set sink_clustering {16 30}
# buffer of each partition's clock pin, this far outside the pin, um
set partition_clock_offset 3.0
# the reorder SRAMs' clock pins get a buffer of their own on the leaf nearest them
set sram_clock_stage buffered
# longest clock wire left unbuffered after the tree, um
set clock_wire_limit 60
# a register of the top's own this much earlier than their fifth percentile gets buffers, ps
set clock_early_limit 15
# leaves with more slew than this at the slow corner are split, ps
set clock_leaf_slew 45
# inputs bounded by set_max_delay, with no input delay
set asynchronous_inputs {rst_n apb_rst_n}
# partitions' registers may be this much later than the top's at most after routing, ps
set partition_balance 20
# The top's registers came this much earlier after routing than the placement estimate said, ps.
# With the estimate alone, one build read 53.6 ps between the levels after routing (limit 50).
set top_clock_estimate_late 33
