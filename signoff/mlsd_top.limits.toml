kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0
tv_sensor = 1.4

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 288

# Outline of release 1.1: 419.84 x 209.92 um, 2:1, with every partition starting at 54% utilization
# (release 1.0's outline at RTL freeze was 411.2 x 205.6 um)
[[goal]]
figure = "die_area_um2"
max = 88140
