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
