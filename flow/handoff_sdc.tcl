set level $::env(LEVEL)
set build $::env(BUILD)/$level
set mode $::env(MODE)
source flow/$level.tcl
read_db $build/final.odb

# FINAL LAYOUT
source flow/corners.tcl
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# STANDALONE CONSTRAINTS
# The mode's SDC is read as the flow reads it after the clock tree, and the timer writes it back.
# Each port delay then names the register nearest the mean clock arrival as its reference pin,
# and needs the sign-off helper that found it no longer.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
file mkdir $::env(HANDOFF)/$level
write_sdc -no_timestamp $::env(HANDOFF)/$level/${level}_$mode.sdc
