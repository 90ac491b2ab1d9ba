include = "signoff/mlsd_distributor.limits.toml"
design = "designs/mlsd_distributor.json"

[files]
synth = "build/mlsd_distributor/synth.v"
odb = "build/mlsd_distributor/final.odb"
gds = "build/mlsd_distributor/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mlsd_distributor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_distributor_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PORT BUDGETS
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["sample_*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["config_*"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.0]

# MACROS OF THE REST OF THE BLOCK, FOR THE TOP'S BENCH
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "tv_sensor"
model = ["tb/models/tv_sensor_pkg.sv", "tb/models/tv_sensor.sv"]
