# Metal revision 1 of the top: REVISION.METAL bit 0 flipped by metal alone on a copy of the
# released top (make signoff-metal-eco). Limits, macros, crossings, modes and budgets are the top's.
include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top.power.toml", "signoff/mlsd_top.common.toml"]
design = "build/eco/revision_1/source/design.json"
patience = 4

[files]
synth = "build/eco/revision_1/mlsd_top/synth.v"
odb = "build/eco/revision_1/mlsd_top/final.odb"
gds = "build/eco/revision_1/mlsd_top/final.gds"

# The cells, fill, pins and outline of the released top stay. The layers named here keep every
# wire and via: M1, which holds the cells' pins and the rails, and the supply mesh above the top's
# routing. M2 to M7 and V1 to V6 may change.
[frozen]
start = "build/mlsd_top/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
