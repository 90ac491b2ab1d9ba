include = "signoff/mlsd_engine_partition.limits.toml"
design = "designs/mlsd_engine_partition.json"

[files]
synth = "build/mlsd_engine_partition/synth.v"
odb = "build/mlsd_engine_partition/final.odb"
gds = "build/mlsd_engine_partition/final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/mlsd_engine_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_engine_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# MACROS OF THE REST OF THE BLOCK, FOR THE TOP'S BENCH
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "tv_sensor"
model = ["tb/models/tv_sensor_pkg.sv", "tb/models/tv_sensor.sv"]
