# Metal revision 1 of the top: REVISION.METAL bit 0 flipped by metal alone on a copy of the
# released top (make signoff-metal-eco). Limits, macros, crossings, modes and budgets are the top's.
include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top.power.toml", "signoff/mlsd_top.common.toml"]
design = "build/eco/revision_1/source/design.json"
patience = 4

[files]
synth = "build/eco/revision_1/mlsd_top/synth.v"
odb = "build/eco/revision_1/mlsd_top/final.odb"
gds = "build/eco/revision_1/mlsd_top/final.gds"

# The cells, fill, pins and outline of the released top stay, and so do the supply layers above
# the top's routing. M1 changes where a new via lands on a cell pin.
[frozen]
start = "build/mlsd_top/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
