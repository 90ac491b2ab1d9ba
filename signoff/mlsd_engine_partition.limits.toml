kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x28 = 1.5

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

# Box of release 1.1: 143.964 x 93.96 um, 54% utilization at the start with the forward start's
# storage (release 1.0's box at RTL freeze was 136.08 x 91.8 um)
[[goal]]
figure = "die_area_um2"
max = 13530
