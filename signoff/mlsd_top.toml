include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top.power.toml", "signoff/mlsd_top.common.toml"]
design = "design.json"
# The top is read flat with its four engine partitions and the distributor: every tool gets four
# times its usual time.
patience = 4

[files]
synth = "build/mlsd_top/synth.v"
odb = "build/mlsd_top/final.odb"
gds = "build/mlsd_top/final.gds"

