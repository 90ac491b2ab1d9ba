# HOLD MARGIN AT THE TOP
# Repair reads the partitions' clock-to-output arcs 10% early instead of 5%, since a view holds
# only the latest path to each output and the hold check needs the earliest. Sign-off itself still
# reads the SDC alone. With port buffers, at FF the distributor's view gives 196.8 ps from its clk
# pin to status_windows_issued[7] at 4 fF, and the partition's own timing 197.4 ps at the latest
# and 186.9 ps at the earliest, both without derates. In release 1.1 the status paths met hold by
# 8.5 ps in the top's sign-off and by 0.1 ps flat. The input ports' 25 ps of release 1.1 are gone:
# flat timing counts their budgets from the top's own reference register, as the top does.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/mlsd_engine_partition */mlsd_distributor}]
