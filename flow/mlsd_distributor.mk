export DESIGN_NAME = mlsd_distributor
export DESIGN_NICKNAME = mlsd_distributor
export PLATFORM = asap7

# SYNTHESIS
export SDC_FILE = $(PROJECT)/constraints/mlsd_distributor_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
