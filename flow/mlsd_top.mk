export DESIGN_NAME = mlsd_top
export DESIGN_NICKNAME = mlsd_top
export PLATFORM = asap7

# SYNTHESIS
# The partitions are hardened blocks here, so their RTL is read for the ports alone.
export SDC_FILE = $(PROJECT)/constraints/mlsd_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_BLACKBOXES = mlsd_engine_partition mlsd_distributor
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/synth_top_blackboxes.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PROJECT)/views/tv_sensor.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PROJECT)/views/tv_sensor_ss.lib
# The partitions' SRAMs are named in their RTL, so the front end must know them as cells.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_ARGS = -noabc
# The hierarchy pass cannot cost the blackboxed partitions, so the top is flat.
export SYNTH_HIERARCHICAL = 0
