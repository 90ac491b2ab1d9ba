# EXTRACTION OF A ROUTED DATABASE
# In a session of its own, since extraction changes the database's wires (it drops the router's
# patches): the kit's rules, with the kit's via resistances (setRC.tcl's, in ohms) on the cut
# layers. Reads ODB, writes SPEF.
read_db $::env(ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
