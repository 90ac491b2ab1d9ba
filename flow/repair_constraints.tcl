# The functional SDC as the stages from the clock tree on repair against it. After the tree,
# set ::clock_tree_built 1 first, so that the port budgets count from the registers' mean
# clock arrival.
read_sdc constraints/${level}_func.sdc

# scan_en is left free, as in placement, so that the shift paths into SI pins get hold repair.
# It changes over many shift cycles, so it has no setup check of its own.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# scan_in budgets are for the shift clock, so their setup counts in shift only
set_false_path -setup -from [get_ports scan_in*]

# A level's own additions, where it has a file of them
if {[file exists flow/repair_constraints_$level.tcl]} {
  source flow/repair_constraints_$level.tcl
}
