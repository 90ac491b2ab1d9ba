set level $::env(LEVEL)
set build $::env(BUILD)/$level
source flow/$level.tcl
read_db $build/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the whole core. The M6 straps are the partition's
# supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars, met by the M5 straps that cross them. Each SRAM draws about
# 1.6 mW at one corner of the partition, and with the core's M5 straps alone the engine
# partition's sign-off drop was 0.54% there, over the 0.5% limit. Wider M5 straps at half the
# pitch over the SRAMs and their halo, tied to M6, halved the drop at the SRAMs in OpenROAD's
# analysis of the placed partition (VDD 0.40% to 0.20%, VSS 0.38% to 0.24%, SRAMs at 1.61 mW).
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
