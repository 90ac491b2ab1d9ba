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

define synth_rules
$(call input_hash,$(1),synth,$(RTL_FILES) flow/$(1).mk constraints/$(1)_func.sdc $(2))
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

define stage
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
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

$(call input_hash,$(1),place,$(BUILD)/$(1)/pdn.odb flow/$(1).tcl flow/liberty.tcl flow/place.tcl flow/scan_stitch.tcl constraints/$(1)_func.sdc)
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.hash
	$(call stage,$(1),flow/place.tcl,place)

.PHONY: place-$(1) check-floorplan-$(1) image-$(1)
place-$(1): $(BUILD)/$(1)/placed.odb
check-floorplan-$(1): $(BUILD)/$(1)/placed.odb
	LEVEL=$(1) BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl
image-$(1): $(BUILD)/$(1)/placed.odb
	LEVEL=$(1) BUILD=$(BUILD) IMAGE=$(BUILD)/$(1)/placed.svg $(OPENROAD) scripts/layout_image.tcl
	convert $(BUILD)/$(1)/placed.svg -resize 400x -colors 32 PNG8:runs/$(1)_placed.png
endef

# PARTITION VIEWS FOR THE TOP
# Abstract and SS timing model of each placed partition, so that the top can be floorplanned and
# placed before the partitions are routed.
define abstract_rules
$(call input_hash,$(1),abstract,$(BUILD)/$(1)/placed.odb flow/$(1).tcl flow/liberty.tcl flow/abstract.tcl constraints/$(1)_func.sdc)
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract.hash
	$(call stage,$(1),flow/abstract.tcl,abstract)
endef
PARTITION_VIEWS := $(BUILD)/mlsd_engine_partition/abstract/mlsd_engine_partition.lef \
  $(BUILD)/mlsd_distributor/abstract/mlsd_distributor.lef

$(eval $(call place_rules,mlsd_engine_partition,engine_partition,,partition))
$(eval $(call place_rules,mlsd_distributor,distributor,,partition))
$(eval $(call abstract_rules,mlsd_engine_partition))
$(eval $(call abstract_rules,mlsd_distributor))
$(eval $(call place_rules,mlsd_top,top,$(VIEWS) $(PARTITION_VIEWS),top))

# CLOCK TREE, ROUTING AND FINISH
# So far run on the engine partition only.
BACKEND_SCRIPTS := flow/corners.tcl flow/corner_reports.tcl flow/repair_constraints.tcl
define backend_rules
$(call input_hash,$(1),cts,$(BUILD)/$(1)/placed.odb flow/$(1).tcl flow/cts.tcl $(BACKEND_SCRIPTS) constraints/$(1)_func.sdc)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$(call stage,$(1),flow/cts.tcl,cts)

$(call input_hash,$(1),route,$(BUILD)/$(1)/cts.odb flow/$(1).tcl flow/route.tcl $(BACKEND_SCRIPTS) constraints/$(1)_func.sdc)
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.hash
	$(call stage,$(1),flow/route.tcl,route)

$(call input_hash,$(1),finish,$(BUILD)/$(1)/routed.odb flow/$(1).tcl flow/finish.tcl $(BACKEND_SCRIPTS))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.hash
	$(call stage,$(1),flow/finish.tcl,finish)

.PHONY: cts-$(1) route-$(1) finish-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/routed.odb
finish-$(1): $(BUILD)/$(1)/final.odb
endef

$(eval $(call backend_rules,mlsd_engine_partition))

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

# SIGN-OFF CHECKS IN CI
# Every level runs the top's bench; lock, design, bench and mutants need only the sources. The
# partitions are judged early on their placed databases, with scan stitched, and the top on its
# synthesized netlist.
SIGNOFF_JOBS ?= 4

define signoff_ci_rules
.PHONY: bench-$(1) early-$(1)
bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1).ci
early-$(1): $(2)
	signoff run signoff/$(1).toml --early $(2) -j $(SIGNOFF_JOBS)
endef

$(eval $(call signoff_ci_rules,mlsd_engine_partition,$(BUILD)/mlsd_engine_partition/placed.odb))
$(eval $(call signoff_ci_rules,mlsd_distributor,$(BUILD)/mlsd_distributor/placed.odb))
$(eval $(call signoff_ci_rules,mlsd_top,$(BUILD)/mlsd_top/synth.v))

ci: model-check xcheck elaborate-check $(addprefix bench-,$(LEVELS)) ci-flow check-floorplan-test $(addprefix early-,$(LEVELS))
