kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Box with release 1.5's LMS (four offset sets): 44.0 x 124.47 um, 54% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 5480
