PROJECT := $(abspath .)
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export FLOW_HOME

LEVELS := mlsd_engine_partition mlsd_distributor mlsd_top
RTL_FILES := $(sort $(wildcard $(PROJECT)/rtl/*.sv))
VIEWS := views/tv_sensor.lef views/tv_sensor_ss.lib views/tv_sensor_tt.lib views/tv_sensor_ff.lib

.PHONY: all ci-flow check-floorplan-test FORCE
all: $(addprefix place-,$(LEVELS))
FORCE:
# A stage that fails leaves no target behind, so that the next make runs it again: the top's
# routing stage writes its database before the timing repair that follows it.
.DELETE_ON_ERROR:

# STAGE INPUT HASHES
# A stage reruns only when the content of its inputs changes. Its .hash file lists the inputs'
# SHA-256 sums and is rewritten only when one of them differs.
define input_hash
$(BUILD)/$(1)/$(2).hash: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# SYNTHESIS
# ORFS synthesis. DFFHQx4 has no scan twin, so it is kept out here: the platform's own list is
# overwritten by a setting on make's command line only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_SETTINGS ?=
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1).mk \
  WORK_HOME=$(PROJECT)/$(BUILD)/flow/$(1) \
  PROJECT=$(PROJECT) \
  VERILOG_FILES="$(RTL_FILES)" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  $(ORFS_SETTINGS)
ORFS_RESULTS = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/flow/$(1)/reports/asap7/$(1)/base

# A level's synthesis is redone when a file of its own hierarchy changes.
hierarchy_files = $(or $(shell scripts/hierarchy/files.py $(1) 2>/dev/null),$(error no RTL hierarchy for $(1)))
define synth_rules
$(call input_hash,$(1),synth,$(call hierarchy_files,$(1)) flow/$(1).mk constraints/$(1)_func.sdc $(2))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$(call ORFS,$(1)) clean_synth
	$(call ORFS,$(1)) $(PROJECT)/$(call ORFS_RESULTS,$(1))/1_2_yosys.v
	cp $(call ORFS_RESULTS,$(1))/1_2_yosys.v $$@
	cp $(call ORFS_REPORTS,$(1))/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef

$(eval $(call synth_rules,mlsd_engine_partition,))
$(eval $(call synth_rules,mlsd_distributor,))
$(eval $(call synth_rules,mlsd_top,$(VIEWS) flow/synth_top_blackboxes.tcl))

# FLOORPLAN, SCAN, POWER GRID, PLACEMENT
# Each stage is an openroad session of its own that reads the previous stage's database and
# writes its own, with its log beside it.
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# Results repeat exactly only at a fixed thread count, so each level has its own.
THREADS_mlsd_engine_partition := 8
THREADS_mlsd_distributor := 4
THREADS_mlsd_top := 10
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD=$(BUILD) openroad -no_init -exit -threads $(THREADS_$(1)) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
endef
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

define place_rules
$(call input_hash,$(1),floorplan,$(BUILD)/$(1)/synth.v flow/$(1).tcl flow/lef.tcl flow/liberty.tcl flow/outline.tcl flow/floorplan_$(2).tcl $(3))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$(call stage,$(1),flow/floorplan_$(2).tcl,floorplan)

$(call input_hash,$(1),scan,$(BUILD)/$(1)/floorplan.odb flow/$(1).tcl flow/liberty.tcl flow/scan_replace.tcl)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.hash
	$(call stage,$(1),flow/scan_replace.tcl,scan)

$(call input_hash,$(1),pdn,$(BUILD)/$(1)/scan.odb flow/$(1).tcl flow/liberty.tcl flow/pdn_$(4).tcl)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash
	$(call stage,$(1),flow/pdn_$(4).tcl,pdn)

$(call input_hash,$(1),place,$(BUILD)/$(1)/pdn.odb flow/$(1).tcl flow/liberty.tcl flow/place.tcl flow/scan_stitch.tcl constraints/$(1)_func.sdc $(3))
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.hash
	$(call stage,$(1),flow/place.tcl,place)
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/placed.odb ;

.PHONY: place-$(1) check-floorplan-$(1) image-$(1)
place-$(1): $(BUILD)/$(1)/placed.odb
check-floorplan-$(1): $(BUILD)/$(1)/placed.odb
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl
image-$(1): $(BUILD)/$(1)/placed.odb
	LEVEL=$(1) BUILD=$(BUILD) IMAGE=$(BUILD)/$(1)/placed.svg $(OPENROAD) scripts/layout_image.tcl
	convert $(BUILD)/$(1)/placed.svg -resize 400x -colors 32 PNG8:runs/$(1)_placed.png
endef

# PARTITION VIEWS FOR THE TOP
# Abstract, netlist, SPEF and a timing view at each corner of each routed partition. Every
# timing view is written in a session with its own corner alone, before any other timing report.
define view_rules
$(call input_hash,$(1),views_$(2),$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/$(1).tcl flow/views.tcl flow/view_derate.tcl constraints/$(1)_func.sdc)
$(BUILD)/$(1)/views/$(1)_$(3).lib: $(BUILD)/$(1)/views_$(2).hash
	@mkdir -p $(BUILD)/$(1)/logs
	CORNER=$(2) LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_$(2).log
endef
$(foreach level,mlsd_engine_partition mlsd_distributor,$(foreach corner,slow:ss typical:tt fast:ff,\
  $(eval $(call view_rules,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))\
  $(eval $(BUILD)/$(level)/views/$(level).lef: $(BUILD)/$(level)/views/$(level)_ss.lib)\
  $(eval .PHONY: views-$(level))\
  $(eval views-$(level): $(addprefix $(BUILD)/$(level)/views/$(level)_,ss.lib tt.lib ff.lib)))
PARTITION_LEFS := $(foreach level,mlsd_engine_partition mlsd_distributor,$(BUILD)/$(level)/views/$(level).lef)
PARTITION_LIBS := $(foreach level,mlsd_engine_partition mlsd_distributor,\
  $(addprefix $(BUILD)/$(level)/views/$(level),_ss.lib _tt.lib _ff.lib))
PARTITION_GDS := $(foreach level,mlsd_engine_partition mlsd_distributor,$(BUILD)/$(level)/final.gds)

$(eval $(call place_rules,mlsd_engine_partition,engine_partition,,partition))
$(eval $(call place_rules,mlsd_distributor,distributor,,partition))
$(eval $(call place_rules,mlsd_top,top,$(VIEWS) $(PARTITION_LEFS) $(PARTITION_LIBS),top))

# CLOCK TREE, ROUTING AND FINISH
# A level with hardened partitions is streamed with their cells empty, and their layouts are then
# placed in them with their own vias renamed (flow/gds_single_cells.py).
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
BACKEND_SCRIPTS := flow/corners.tcl flow/corner_reports.tcl flow/repair_constraints.tcl flow/via_resistance.tcl
define backend_rules
$(call input_hash,$(1),cts,$(BUILD)/$(1)/placed.odb flow/$(1).tcl flow/cts.tcl $(wildcard flow/cts_$(1).tcl) $(BACKEND_SCRIPTS) $(wildcard flow/repair_constraints_$(1).tcl) constraints/$(1)_func.sdc $(2))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$(call stage,$(1),flow/cts.tcl,cts)

# Where a second step follows a stage (the top's timing repair, the partitions' layouts placed in its
# GDS), the stage's database is dated back to 1970 until that step ends, so that a run stopped in
# between does the stage again.
$(call input_hash,$(1),route,$(BUILD)/$(1)/cts.odb flow/$(1).tcl flow/route.tcl $(BACKEND_SCRIPTS) $(wildcard flow/repair_constraints_$(1).tcl) constraints/$(1)_func.sdc $(2) $(4) $(if $(4),flow/extract.tcl))
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.hash
	$(call stage,$(1),flow/route.tcl,route)
	$(if $(4),touch -d @0 $$@)
	$(if $(4),$(call stage,$(1),$(4),$(basename $(notdir $(4)))))

$(call input_hash,$(1),finish,$(BUILD)/$(1)/routed.odb flow/$(1).tcl flow/finish.tcl $(BACKEND_SCRIPTS) $(wildcard flow/repair_constraints_$(1).tcl) constraints/$(1)_func.sdc $(2) $(3) $(if $(3),flow/gds_single_cells.py))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.hash
	$(call stage,$(1),flow/finish.tcl,finish)
	$(if $(3),touch -d @0 $$@)
	$(if $(3),$(PYTHON_EXE) flow/gds_single_cells.py $(BUILD)/$(1)/final.gds $(CELL_GDS) $(3))
	$(if $(3),touch $$@)

# The finish stage writes these beside its database.
$(addprefix $(BUILD)/$(1)/final.,spef v def gds): $(BUILD)/$(1)/final.odb ;

.PHONY: cts-$(1) route-$(1) finish-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/routed.odb
finish-$(1): $(BUILD)/$(1)/final.odb
endef

$(eval $(call backend_rules,mlsd_engine_partition))
$(eval $(call backend_rules,mlsd_distributor))
# flow/route_eco.tcl, a repair of violations left on a routed database, is not part of the build.
# On a top whose detailed routing was stopped at 24 iterations it raised 10 violations to 164 in
# its first iteration and was stopped.
# The top's routing stage ends with a timing repair on the extracted routed database
# (flow/timing_eco.tcl).
$(eval $(call backend_rules,mlsd_top,$(VIEWS) $(PARTITION_LEFS) $(PARTITION_LIBS),$(PARTITION_GDS),flow/timing_eco.tcl))

# SIGN-OFF
# Each level is built to GDS and judged whole, the partitions ahead of the top, whose levels check
# reads their runs. A level that does not read SIGNOFF PASS (OPEN included) leaves a mark and the
# others still run; the target fails at the end if any level or own check failed.
SIGNOFF_RUN_JOBS ?= 4
# the top's run comes alone, after the partitions' runs
SIGNOFF_RUN_JOBS_mlsd_top ?= 10
# --record renews runs/signoff.csv from the run
SIGNOFF_RECORD ?=
define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(BUILD)/$(1)/final.odb $(2)
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/$(1).failed
	signoff run signoff/$(1).toml -j $(or $(SIGNOFF_RUN_JOBS_$(1)),$(SIGNOFF_RUN_JOBS)) $(SIGNOFF_RECORD) \
	  | tee $(BUILD)/signoff/$(1).log || true
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(1).log || touch $(BUILD)/signoff/$(1).failed
endef
$(eval $(call signoff_rules,mlsd_engine_partition,))
$(eval $(call signoff_rules,mlsd_distributor,))
$(eval $(call signoff_rules,mlsd_top,signoff-mlsd_engine_partition signoff-mlsd_distributor power-sources))

# The top's sign-off reads the bump feed points from a committed copy of the list that its power
# grid stage writes, and the two must agree.
.PHONY: power-sources power-sources-test
power-sources: $(BUILD)/mlsd_top/pdn.odb
	diff $(BUILD)/mlsd_top/power_sources.toml signoff/mlsd_top.power.toml
power-sources-test: $(BUILD)/mlsd_top/pdn.odb
	@mkdir -p $(CASES)
	sed '3s/"M9", [0-9.]*,/"M9", 0.000,/' signoff/mlsd_top.power.toml > $(CASES)/moved_source.toml
	! diff $(BUILD)/mlsd_top/power_sources.toml $(CASES)/moved_source.toml

.PHONY: signoff own-checks
signoff: signoff-mlsd_top
	$(MAKE) -k own-checks
	@failed=$$(ls $(BUILD)/signoff/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "not signed off: $$failed"; exit 1; fi

# OWN CHECKS
# Checks that signoff does not make, each run on the final layouts: scan shift through every
# chain, SLVT share, utilization from the start to the routed partition, clock insertion and skew.
CHECKS := $(BUILD)/checks
SCAN_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_64x28.v tb/models/fakeram_256x64.v \
  tb/models/fakeregfile_128x64.v tb/models/tv_sensor_pkg.sv tb/models/tv_sensor.sv
SCAN_SHIFT = scripts/scan_shift/scan_shift.py $(addprefix --model ,$(SCAN_MODELS))
define physical_check_rules
.PHONY: slvt-$(1) clock-tree-$(1)
slvt-$(1): $(BUILD)/$(1)/final.odb
	scripts/check_slvt.sh $$<
clock-tree-$(1): $(BUILD)/$(1)/final.odb
	scripts/physical/clock_tree.py $(1) --odb $$< --spef $(BUILD)/$(1)/final.spef --build $(BUILD) \
	  --work $(CHECKS)/clock_tree/$(1)
endef
define partition_check_rules
.PHONY: scan-shift-$(1) utilization-$(1) port-buffers-$(1)
port-buffers-$(1): $(BUILD)/$(1)/final.odb
	PORT_ODB=$$< PORT_CLOCKS=clk $(OPENROAD) scripts/port_buffers/check.tcl
scan-shift-$(1): $(BUILD)/$(1)/final.odb
	$(SCAN_SHIFT) --top $(1) --netlist $(BUILD)/$(1)/final.v --chains $(1)=$(BUILD)/$(1)/scan_chains.txt \
	  --sdc constraints/$(1)_shift.sdc --work $(CHECKS)/scan_shift/$(1)
utilization-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/scan.odb
	scripts/physical/utilization.sh $(1) $$^
endef
# The drive and pin loads that each partition's views give the top, a report and no check
define view_ports_rules
.PHONY: view-ports-$(1)
view-ports-$(1): $(addprefix $(BUILD)/$(1)/views/$(1)_,ss.lib tt.lib ff.lib)
	@mkdir -p $(CHECKS)
	for view in $$^; do scripts/port_buffers/view_ports.py $$$$view clk || exit 1; done | tee $(CHECKS)/view_ports_$(1).txt
endef
$(foreach level,mlsd_engine_partition mlsd_distributor,$(eval $(call view_ports_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call physical_check_rules,$(level))))
$(foreach level,mlsd_engine_partition mlsd_distributor,$(eval $(call partition_check_rules,$(level))))

.PHONY: scan-shift-mlsd_top
scan-shift-mlsd_top: $(addprefix $(BUILD)/,$(addsuffix /final.odb,$(LEVELS)))
	$(SCAN_SHIFT) --top mlsd_top $(foreach level,mlsd_top mlsd_engine_partition mlsd_distributor,\
	  --netlist $(BUILD)/$(level)/final.v --chains $(level)=$(BUILD)/$(level)/scan_chains.txt) \
	  --sdc constraints/mlsd_top_shift.sdc --work $(CHECKS)/scan_shift/mlsd_top

# Each own check fails on a bad input made from the engine partition's layout. The placed
# database has no port buffers yet.
CASES := $(CHECKS)/cases
.PHONY: own-checks-test
own-checks-test: $(BUILD)/mlsd_engine_partition/final.odb
	@mkdir -p $(CASES)
	! PORT_ODB=$(BUILD)/mlsd_engine_partition/placed.odb PORT_CLOCKS=clk $(OPENROAD) scripts/port_buffers/check.tcl \
	  | tee $(CASES)/port_buffers.log
	grep -q "^PORT BUFFERS FAIL" $(CASES)/port_buffers.log
	tests/cases/scan_shift/swap_flops.py $(BUILD)/mlsd_engine_partition/final.v \
	  $(BUILD)/mlsd_engine_partition/scan_chains.txt 3 100 $(CASES)/swapped_flops.v
	! $(SCAN_SHIFT) --top mlsd_engine_partition --netlist $(CASES)/swapped_flops.v \
	  --chains mlsd_engine_partition=$(BUILD)/mlsd_engine_partition/scan_chains.txt \
	  --sdc constraints/mlsd_engine_partition_shift.sdc --work $(CASES)/scan_shift
	SOURCE_ODB=$< CHECK_ODB=$(CASES)/slvt_heavy.odb $(OPENROAD) tests/cases/physical/raise_slvt.tcl
	! scripts/check_slvt.sh $(CASES)/slvt_heavy.odb
	SOURCE_ODB=$< CHECK_ODB=$(CASES)/crowded.odb $(OPENROAD) tests/cases/physical/add_cells.tcl
	! scripts/physical/utilization.sh mlsd_engine_partition $(CASES)/crowded.odb $(BUILD)/mlsd_engine_partition/scan.odb
	SOURCE_ODB=$< CHECK_ODB=$(CASES)/short_cluster.odb $(OPENROAD) tests/cases/spares/remove_spare.tcl
	! LEVEL=mlsd_engine_partition SPARE_ODB=$(CASES)/short_cluster.odb SPARE_LIST=$(CASES)/short_cluster.csv \
	  $(OPENROAD) scripts/spares/list.tcl | tee $(CASES)/short_cluster.log
	grep -q "^MISS cluster 0 holds 1 of 2 inv cells" $(CASES)/short_cluster.log
	tests/cases/physical/strip_clock_parasitics.py $(BUILD)/mlsd_engine_partition/final.spef $(CASES)/no_clock.spef
	! scripts/physical/clock_tree.py mlsd_engine_partition --odb $< --spef $(CASES)/no_clock.spef \
	  --build $(BUILD) --work $(CASES)/clock_tree
	tests/cases/physical/scale_clock_parasitics.py $(BUILD)/mlsd_engine_partition/final.spef $(CASES)/slow_clock.spef 4
	! scripts/physical/clock_tree.py mlsd_engine_partition --odb $< --spef $(CASES)/slow_clock.spef \
	  --build $(BUILD) --work $(CASES)/clock_tree_slow | tee $(CASES)/clock_tree_slow.log
	grep -q "^MISS mlsd_engine_partition clk mean" $(CASES)/clock_tree_slow.log

# The top's sign-off run draws no SRAM pins inside the partitions, so its M4.W.3 markers on the
# SRAMs' M4 supply pins are judged here against the kit's SRAM abstracts.
.PHONY: drc-sram-markers drc-sram-markers-test
drc-sram-markers:
	scripts/physical/drc_sram_markers.py --build $(BUILD)
drc-sram-markers-test:
	@mkdir -p $(CASES)/drc_sram_markers
	tests/cases/physical/move_sram_marker.py $(BUILD)/signoff/mlsd_top/drc/violations.txt \
	  $(CASES)/drc_sram_markers/violations.txt
	! scripts/physical/drc_sram_markers.py --build $(BUILD) --markers $(CASES)/drc_sram_markers/violations.txt \
	  | tee $(CASES)/drc_sram_markers/summary.txt
	grep -q "^FAIL M4.W.3 marker (5.000, 100.000)" $(CASES)/drc_sram_markers/summary.txt

# Flat timing reads every level's netlist and SPEF from its sign-off run, the sensor's interface
# is timed against its Liberty views at every corner, and the views against the specification.
RUNS := $(BUILD)/signoff
.PHONY: flat-timing flat-timing-test sensor-views sensor-views-test sensor-timing sensor-timing-test
flat-timing:
	scripts/flat_timing/run.sh -a "rst_n apb_rst_n" -o $(CHECKS)/flat_timing/mlsd_top mlsd_top $(RUNS)/mlsd_top \
	  mlsd_engine_partition=$(RUNS)/mlsd_engine_partition mlsd_distributor=$(RUNS)/mlsd_distributor
flat-timing-test:
	@mkdir -p $(CASES)/flat_timing
	tests/cases/flat_timing/short_period.sh constraints/mlsd_engine_partition_func.sdc $(CASES)/flat_timing/func.sdc
	! scripts/flat_timing/run.sh -m func=$(CASES)/flat_timing/func.sdc -o $(CASES)/flat_timing mlsd_engine_partition \
	  $(RUNS)/mlsd_engine_partition | tee $(CASES)/flat_timing/summary.txt
	grep -q "worst setup -" $(CASES)/flat_timing/summary.txt
sensor-views:
	scripts/sensor_timing/check_views.py ss=views/tv_sensor_ss.lib tt=views/tv_sensor_tt.lib ff=views/tv_sensor_ff.lib
sensor-timing: sensor-views
	scripts/sensor_timing/run.sh -l mlsd_engine_partition=$(BUILD)/mlsd_engine_partition/views \
	  -l mlsd_distributor=$(BUILD)/mlsd_distributor/views mlsd_top $(RUNS)/mlsd_top/layout/final.v $(RUNS)/mlsd_top/parasitics
sensor-views-test:
	@mkdir -p $(CASES)/sensor_timing
	tests/cases/sensor_timing/changed_setup.sh views/tv_sensor_ss.lib $(CASES)/sensor_timing/tv_sensor_ss.lib
	! scripts/sensor_timing/check_views.py ss=$(CASES)/sensor_timing/tv_sensor_ss.lib tt=views/tv_sensor_tt.lib \
	  ff=views/tv_sensor_ff.lib
sensor-timing-test:
	@mkdir -p $(CASES)/sensor_timing
	tests/cases/sensor_timing/short_apb_period.sh constraints/mlsd_top_func.sdc $(CASES)/sensor_timing/func.sdc
	! scripts/sensor_timing/run.sh -m func=$(CASES)/sensor_timing/func.sdc -o $(CASES)/sensor_timing mlsd_top \
	  $(BUILD)/mlsd_top/placed.odb | tee $(CASES)/sensor_timing/summary.txt
	grep -q "worst setup -" $(CASES)/sensor_timing/summary.txt

# The idle-to-full-load power ratio is the block's figure, judged on the top with every level's
# signed-off netlist and SPEF. The sensor's supply is kept apart from VDD and VSS, and its IR drop
# is read from the top's sign-off run.
.PHONY: power-ratio power-ratio-test sensor-supply sensor-supply-test
power-ratio:
	python3 scripts/power_ratio/power_ratio.py --level mlsd_top $(foreach level,mlsd_top mlsd_engine_partition mlsd_distributor,\
	  --netlist $(RUNS)/$(level)/layout/final.v --spef $(RUNS)/$(level)/parasitics/TT.spef)
# Full-load power by level and group, from the power ratio's load window
.PHONY: power-breakdown
power-breakdown: power-ratio
	python3 scripts/power_breakdown/breakdown.py $(foreach level,mlsd_top mlsd_engine_partition mlsd_distributor,\
	  --netlist $(RUNS)/$(level)/layout/final.v --spef $(RUNS)/$(level)/parasitics/TT.spef)
# Two bad inputs: the engines' clock gates tied on, which the workload run itself stops on (its
# clock-edge count), and a tree ahead of the gates with a thousand times its capacitance, which the
# run passes and the ratio fails.
power-ratio-test:
	@mkdir -p $(CASES)/power_ratio $(CASES)/power_ratio_gates_on
	python3 tests/cases/power_ratio/gates_on.py $(RUNS)/mlsd_engine_partition/layout/final.v \
	  $(CASES)/power_ratio_gates_on/final.v
	! python3 scripts/power_ratio/power_ratio.py --level mlsd_engine_partition \
	  --netlist $(CASES)/power_ratio_gates_on/final.v --spef $(RUNS)/mlsd_engine_partition/parasitics/TT.spef \
	  --work $(CASES)/power_ratio_gates_on | tee $(CASES)/power_ratio_gates_on/run.log
	grep -q "^POWER RATIO FAIL: CheckError: the workload run failed on the netlist" \
	  $(CASES)/power_ratio_gates_on/run.log
	python3 tests/cases/power_ratio/heavy_free_clock.py $(RUNS)/mlsd_engine_partition/parasitics/TT.spef \
	  $(CASES)/power_ratio/heavy_free_clock.spef
	! python3 scripts/power_ratio/power_ratio.py --level mlsd_engine_partition \
	  --netlist $(RUNS)/mlsd_engine_partition/layout/final.v --spef $(CASES)/power_ratio/heavy_free_clock.spef \
	  --work $(CASES)/power_ratio | tee $(CASES)/power_ratio/run.log
	grep -q "^POWER RATIO FAIL mlsd_engine_partition:" $(CASES)/power_ratio/run.log
sensor-supply:
	SENSOR_ODB=$(BUILD)/mlsd_top/final.odb SENSOR_IR=$(RUNS)/mlsd_top/ir/VDD_SENSOR.voltage.csv \
	  $(OPENROAD) scripts/sensor_supply/check.tcl
sensor-supply-test:
	@mkdir -p $(CASES)/sensor_supply
	SOURCE_ODB=$(BUILD)/mlsd_top/final.odb CHECK_ODB=$(CASES)/sensor_supply/pin_on_vdd.odb \
	  $(OPENROAD) tests/cases/sensor_supply/pin_on_vdd.tcl
	! SENSOR_ODB=$(CASES)/sensor_supply/pin_on_vdd.odb SENSOR_IR=$(RUNS)/mlsd_top/ir/VDD_SENSOR.voltage.csv \
	  $(OPENROAD) scripts/sensor_supply/check.tcl | tee $(CASES)/sensor_supply/run.log
	grep -q "MISS sensor pin VDD_SENSOR is on VDD" $(CASES)/sensor_supply/run.log

own-checks: $(foreach level,$(LEVELS),check-floorplan-$(level) scan-shift-$(level) slvt-$(level) clock-tree-$(level)) \
  $(foreach level,mlsd_engine_partition mlsd_distributor,utilization-$(level) port-buffers-$(level) view-ports-$(level)) \
  own-checks-test check-floorplan-top-test \
  flat-timing flat-timing-test sensor-timing sensor-timing-test \
  power-ratio power-breakdown power-ratio-test sensor-supply sensor-supply-test xcheck power-sources-test \
  handoff handoff-check handoff-check-test drc-sram-markers drc-sram-markers-test \
  $(foreach level,$(LEVELS),spares-$(level))

# CI
# The engine partition through global placement. The placement stage fails on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an unconnected supply, and the floorplan
# check holds the result to the plan.
ci-flow: check-floorplan-mlsd_engine_partition
	scripts/check_slvt.sh $(BUILD)/mlsd_engine_partition/placed_cells.txt

# The floorplan check must fail on a broken database: the case turns one SRAM to face the
# partition edge and moves it off the edge.
check-floorplan-test: $(BUILD)/mlsd_engine_partition/placed.odb
	SOURCE_ODB=$< CHECK_ODB=$(BUILD)/flow/broken_floorplan.odb $(OPENROAD) tests/cases/broken_floorplan/break.tcl
	! LEVEL=mlsd_engine_partition BUILD=$(BUILD) CHECK_ODB=$(BUILD)/flow/broken_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The top's sensor check must fail on obstructions that leave a strip of the halo open.
.PHONY: check-floorplan-top-test
check-floorplan-top-test: $(BUILD)/mlsd_top/placed.odb
	@mkdir -p $(CASES)
	SOURCE_ODB=$< CHECK_ODB=$(CASES)/narrow_sensor_blockage.odb $(OPENROAD) tests/cases/broken_floorplan/narrow_sensor_blockage.tcl
	! LEVEL=mlsd_top BUILD=$(BUILD) CHECK_ODB=$(CASES)/narrow_sensor_blockage.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(CASES)/narrow_sensor_blockage.log
	grep -q "^FAIL  M1 routing blockage over the sensor and its halo" $(CASES)/narrow_sensor_blockage.log

# MODEL AND SIMULATION
model:
	python3 model/make_cases.py

.PHONY: model model-check xcheck elaborate-check ci
model-check:
	python3 model/test_model.py

xcheck:
	scripts/xcheck/run.sh

elaborate-check:
	scripts/elaborate_check.sh

# The top at ENGINES_PER_PARTITION = 1, which the sign-off bench does not run: single windows, a
# full-rate burst, and LEVEL_OFFSET changes at an engine spacing of 88 cycles and with gaps. Every
# run must end in BENCH PASS, Verilator's own report lines (from "- ") aside.
BENCH_EP1 := $(BUILD)/bench_ep1
BENCH_EP1_RUNS := single burst spacing gaps
BENCH_EP1_SOURCES := tb/models/tv_sensor_pkg.sv $(PROJECT)/rtl/mlsd_pkg.sv $(filter-out %/mlsd_pkg.sv,$(RTL_FILES)) \
  $(filter-out %_pkg.sv,$(wildcard tb/models/*.v tb/models/*.sv)) tb/mlsd_tb_ep1.sv

$(BENCH_EP1)/obj/bench: $(BENCH_EP1_SOURCES)
	@mkdir -p $(BENCH_EP1)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+MLSD_ENGINES_PER_PARTITION=1 --x-initial unique --x-assign unique --top-module mlsd_tb_ep1 -o bench --Mdir $(BENCH_EP1)/obj \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(BENCH_EP1_SOURCES) > $(BENCH_EP1)/build.log 2>&1 || { tail -n 20 $(BENCH_EP1)/build.log; exit 1; }

.PHONY: bench-ep1
bench-ep1: $(BENCH_EP1)/obj/bench
	@status=0; for run in $(BENCH_EP1_RUNS); do \
	  $< +verilator+seed+1 +verilator+rand+reset+2 +test=$$run > $(BENCH_EP1)/$$run.log 2>&1; \
	  grep -h "^FIGURE\|^ERROR\|%Error" $(BENCH_EP1)/$$run.log | head -n 8; \
	  if [ "$$(grep -v '^- ' $(BENCH_EP1)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then echo "bench-ep1 $$run: PASS"; \
	  else echo "bench-ep1 $$run: FAIL (see $(BENCH_EP1)/$$run.log)"; status=1; fi; \
	done; exit $$status

# SIGN-OFF CHECKS IN CI
# Every level runs the top's bench; lock, design, bench, coverage and mutants need only the
# sources. The partitions are judged early on their placed databases, with scan stitched, and the
# top on its synthesized netlist.
SIGNOFF_JOBS ?= 4

define signoff_ci_rules
.PHONY: bench-$(1) early-$(1)
bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1).ci
early-$(1): $(2)
	signoff run signoff/$(1).toml --early $(2) -j $(SIGNOFF_JOBS)
endef

$(eval $(call signoff_ci_rules,mlsd_engine_partition,$(BUILD)/mlsd_engine_partition/placed.odb))
$(eval $(call signoff_ci_rules,mlsd_distributor,$(BUILD)/mlsd_distributor/placed.odb))
$(eval $(call signoff_ci_rules,mlsd_top,$(BUILD)/mlsd_top/synth.v))

# DIRECTED MUTANTS
# Faults in the forward start's logic and in the reorder buffer's write arbitration, each of which
# the top-level bench must catch. The mutants of one list share one Verilator build and are selected
# at run time.
START_MUTANT_JOBS ?= $(NUM_CORES)
.PHONY: start-mutants reorder-mutants start-mutants-test
start-mutants:
	scripts/start_mutants/run.py --jobs $(START_MUTANT_JOBS)

reorder-mutants:
	scripts/start_mutants/run.py --list scripts/start_mutants/reorder_mutants.py \
	  --work $(BUILD)/reorder_mutants --jobs $(START_MUTANT_JOBS)

# The runner must stop on an original text that is not in the RTL and report an entry that changes
# nothing as a survivor.
start-mutants-test:
	@mkdir -p $(CASES)/start_mutants
	! scripts/start_mutants/run.py --list tests/cases/start_mutants/missing_original.py --work $(CASES)/start_mutants/work \
	  | tee $(CASES)/start_mutants/missing_original.log
	grep -q "^START MUTANTS FAIL: missing_original: original text .* not found" $(CASES)/start_mutants/missing_original.log
	! scripts/start_mutants/run.py --list tests/cases/start_mutants/unchanged.py --work $(CASES)/start_mutants/work \
	  | tee $(CASES)/start_mutants/unchanged.log
	grep -q "^SURVIVED  unchanged" $(CASES)/start_mutants/unchanged.log

ci: model-check xcheck elaborate-check bench-ep1 sensor-views sensor-views-test $(addprefix bench-,$(LEVELS)) start-mutants reorder-mutants ci-flow check-floorplan-test $(addprefix early-,$(LEVELS))

# HAND-OFF VIEWS
# Each level's layout, abstract, netlist, parasitics, a timing model at each corner and an SDC of
# each mode that reads without the sign-off helper, with the sensor's views beside them.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MACROS_mlsd_top := $(VIEWS) $(PARTITION_LIBS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _ss.lib _tt.lib _ff.lib \
  _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)
SENSOR_HANDOFF := $(addprefix $(HANDOFF)/tv_sensor/,$(notdir $(VIEWS)) tv_sensor_pkg.sv tv_sensor.sv)

define handoff_model_rules
$(call input_hash,handoff/work/$(1),model_$(2),$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/$(1).tcl \
  flow/handoff_views.tcl flow/view_derate.tcl constraints/$(1)_func.sdc $(HANDOFF_MACROS_$(1)))
$(HANDOFF)/$(1)/$(1)_$(3).lib: $(HANDOFF_WORK)/$(1)/model_$(2).hash
	CORNER=$(2) LEVEL=$(1) BUILD=$(BUILD) HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/$(1)/model_$(2).log
endef

define handoff_sdc_rules
$(call input_hash,handoff/work/$(1),sdc_$(2),$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/$(1).tcl \
  flow/corners.tcl flow/handoff_sdc.tcl constraints/$(1)_$(2).sdc /opt/signoff/sdc.tcl $(HANDOFF_MACROS_$(1)))
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/sdc_$(2).hash
	MODE=$(2) LEVEL=$(1) BUILD=$(BUILD) HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/$(1)/sdc_$(2).log
endef

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@
# ASAP7 has one set of extraction rules, so the SPEF of every corner is the finish stage's own.
$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_ss.lib
# The list of spare cells, written by their check
$(HANDOFF)/$(1)/$(1)_spares.csv: $(BUILD)/$(1)/final.odb flow/$(1).tcl scripts/spares/list.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD=$(BUILD) SPARE_ODB=$$< SPARE_LIST=$$@ $(OPENROAD) scripts/spares/list.tcl

.PHONY: handoff-$(1) handoff-check-$(1) spares-$(1) spares-image-$(1)
handoff-$(1): $(call HANDOFF_VIEWS,$(1)) $(HANDOFF)/$(1)/$(1)_spares.csv
spares-$(1): $(HANDOFF)/$(1)/$(1)_spares.csv
# the final layout with its spare cells and revision ties marked
spares-image-$(1): $(BUILD)/$(1)/final.odb
	LEVEL=$(1) BUILD=$(BUILD) ODB=$$< IMAGE=$(BUILD)/$(1)/final.svg $(OPENROAD) scripts/layout_image.tcl
	convert $(BUILD)/$(1)/final.svg -resize 400x -colors 32 PNG8:runs/$(1)_spares.png
handoff-check-$(1): handoff
	LEVEL=$(1) BUILD=$(BUILD) HANDOFF=$(HANDOFF) $(OPENROAD) scripts/handoff/check_views.tcl
endef

$(foreach level,$(LEVELS),\
  $(eval $(call handoff_rules,$(level)))\
  $(foreach corner,slow:ss typical:tt fast:ff,\
    $(eval $(call handoff_model_rules,$(level),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))\
  $(foreach mode,func shift,$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

$(filter %.lef %.lib,$(SENSOR_HANDOFF)): $(HANDOFF)/tv_sensor/%: views/%
	@mkdir -p $(@D)
	cp $< $@
$(filter %.sv,$(SENSOR_HANDOFF)): $(HANDOFF)/tv_sensor/%: tb/models/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-check handoff-check-test
handoff: $(addprefix handoff-,$(LEVELS)) $(SENSOR_HANDOFF)
handoff-check: $(addprefix handoff-check-,$(LEVELS))

# The check must fail on the top's slow model with one output pin renamed.
HANDOFF_CASE := $(HANDOFF_WORK)/cases/renamed_pin
handoff-check-test: handoff
	tests/cases/handoff/rename_pin.sh $(HANDOFF) mlsd_top llr_valid $(HANDOFF_CASE)
	! LEVEL=mlsd_top BUILD=$(BUILD) HANDOFF=$(HANDOFF_CASE) $(OPENROAD) scripts/handoff/check_views.tcl \
	  | tee $(HANDOFF_CASE)/check.log
	grep -q "^FAIL mlsd_top mlsd_top_ss.lib: 2 pins differ from the netlist: llr_valid missing" $(HANDOFF_CASE)/check.log

# METAL-ONLY CHANGE
# Metal revision 1 of the top, the metal-only procedure tried on a copy of the top's final
# database: bit 0 of REVISION.METAL flipped by metal alone. It is not part of a release and not of
# make signoff. The RTL and bench changes are a patch applied to a copy of the sources, whose
# synthesis gives the change's equivalence reference.
ECO := revision_1
ECO_BUILD := $(BUILD)/eco/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL := $(addprefix $(PROJECT)/$(ECO_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

$(eval $(call input_hash,eco/$(ECO),source,design.json $(RTL_FILES) eco/$(ECO)/source.patch))
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < eco/$(ECO)/source.patch
	for file in $$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/$(ECO)/source.patch); do \
	  sed -i "s|\"$$file\"|\"$(ECO_SOURCE)/$$file\"|" $@ || exit 1; done

$(ECO_BUILD)/mlsd_top/synth.v: $(ECO_SOURCE)/design.json
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/mlsd_top.mk \
	  WORK_HOME=$(PROJECT)/$(ECO_BUILD)/flow/mlsd_top PROJECT=$(PROJECT) VERILOG_FILES="$(ECO_RTL)" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(PROJECT)/$(ECO_BUILD)/flow/mlsd_top/results/asap7/mlsd_top/base/1_2_yosys.v
	cp $(ECO_BUILD)/flow/mlsd_top/results/asap7/mlsd_top/base/1_2_yosys.v $@

# The partitions' folders are links to the release build's, whose views and layouts the top reads.
$(eval $(call input_hash,eco/$(ECO)/mlsd_top,metal_eco,$(BUILD)/mlsd_top/final.odb flow/mlsd_top.tcl flow/metal_eco.tcl eco/$(ECO)/changes.txt))
$(ECO_BUILD)/mlsd_top/routed.odb: $(ECO_BUILD)/mlsd_top/metal_eco.hash
	@mkdir -p $(ECO_BUILD)/mlsd_top/logs
	for level in mlsd_engine_partition mlsd_distributor; do ln -sfn $(abspath $(BUILD))/$$level $(ECO_BUILD)/$$level; done
	START=$(BUILD)/mlsd_top/final.odb CHANGES=eco/$(ECO)/changes.txt LEVEL=mlsd_top BUILD=$(ECO_BUILD) \
	  openroad -no_init -exit -threads $(THREADS_mlsd_top) flow/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/mlsd_top/logs/metal_eco.log

$(ECO_BUILD)/mlsd_top/final.odb: $(ECO_BUILD)/mlsd_top/routed.odb flow/finish.tcl
	LEVEL=mlsd_top BUILD=$(ECO_BUILD) openroad -no_init -exit -threads $(THREADS_mlsd_top) flow/finish.tcl 2>&1 \
	  | tee $(ECO_BUILD)/mlsd_top/logs/finish.log
	$(PYTHON_EXE) flow/gds_single_cells.py $(ECO_BUILD)/mlsd_top/final.gds $(CELL_GDS) $(PARTITION_GDS)

.PHONY: metal-eco signoff-metal-eco metal-eco-test
metal-eco: $(ECO_BUILD)/mlsd_top/final.odb $(ECO_BUILD)/mlsd_top/synth.v
signoff-metal-eco: metal-eco
	signoff run signoff/mlsd_top_$(ECO).toml -j $(SIGNOFF_RUN_JOBS_mlsd_top) $(SIGNOFF_RECORD) --out $(ECO_BUILD)/signoff \
	  | tee $(ECO_BUILD)/signoff.log
	scripts/physical/drc_sram_markers.py --build $(BUILD) --markers $(ECO_BUILD)/signoff/drc/violations.txt \
	  --report $(ECO_BUILD)/signoff/report.json
	grep -q '^SIGNOFF OPEN' $(ECO_BUILD)/signoff.log

# [frozen] must refuse a change list that also resizes one cell, on base_layers.
ECO_CASE := $(BUILD)/eco/resized
metal-eco-test: $(BUILD)/mlsd_top/final.odb
	@mkdir -p $(ECO_CASE)/mlsd_top/logs
	for level in mlsd_engine_partition mlsd_distributor; do ln -sfn $(abspath $(BUILD))/$$level $(ECO_CASE)/$$level; done
	cat eco/$(ECO)/changes.txt tests/cases/metal_eco/resize.txt > $(ECO_CASE)/changes.txt
	START=$(BUILD)/mlsd_top/final.odb CHANGES=$(ECO_CASE)/changes.txt LEVEL=mlsd_top BUILD=$(ECO_CASE) \
	  openroad -no_init -exit -threads $(THREADS_mlsd_top) flow/metal_eco.tcl 2>&1 | tee $(ECO_CASE)/mlsd_top/logs/metal_eco.log
	! signoff run tests/cases/metal_eco/mlsd_top_resized.toml --only frozen --out $(ECO_CASE)/signoff \
	  | tee $(ECO_CASE)/signoff.log
	grep -q "fail base_layers" $(ECO_CASE)/signoff.log
