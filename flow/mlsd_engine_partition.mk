export DESIGN_NAME = mlsd_engine_partition
export DESIGN_NICKNAME = mlsd_engine_partition
export PLATFORM = asap7

# SYNTHESIS
export SDC_FILE = $(PROJECT)/constraints/mlsd_engine_partition_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
# The stock full-adder map puts FAx1 chains into the recursion loops
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
