# Neither the kit's extraction rules nor its technology LEF give the cut layers a resistance, so
# extraction takes setRC.tcl's values (ohms per cut).
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
