# The partitions are black boxes at the top. OpenROAD's netlist reader takes no parameters on
# their instances, and every one equals the partition's default, so they are dropped.
foreach type {mlsd_engine_partition mlsd_distributor} {
  set dump [tee -q -s result.string dump t:$type]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$type
  }
}
