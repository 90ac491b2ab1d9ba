# EXTRACTION OF A ROUTED DATABASE
# In a session of its own, since extraction changes the database's wires (it drops the router's
# patches): the kit's rules, with the kit's via resistances on the cut layers. Reads ODB, writes
# SPEF.
read_db $::env(ODB)
source flow/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
