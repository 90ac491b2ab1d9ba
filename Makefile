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
# Abstract, netlist, SPEF and a timing view at each corner of each routed partition. Every
# timing view is written in a session with its own corner alone.
define view_rules
$(call input_hash,$(1),views_$(2),$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/$(1).tcl flow/views.tcl constraints/$(1)_func.sdc)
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
BACKEND_SCRIPTS := flow/corners.tcl flow/corner_reports.tcl flow/repair_constraints.tcl
define backend_rules
$(call input_hash,$(1),cts,$(BUILD)/$(1)/placed.odb flow/$(1).tcl flow/cts.tcl $(BACKEND_SCRIPTS) constraints/$(1)_func.sdc $(2))
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$(call stage,$(1),flow/cts.tcl,cts)

$(call input_hash,$(1),route,$(BUILD)/$(1)/cts.odb flow/$(1).tcl flow/route.tcl $(BACKEND_SCRIPTS) constraints/$(1)_func.sdc $(2))
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.hash
	$(call stage,$(1),flow/route.tcl,route)

$(call input_hash,$(1),finish,$(BUILD)/$(1)/routed.odb flow/$(1).tcl flow/finish.tcl $(BACKEND_SCRIPTS) constraints/$(1)_func.sdc $(2) $(3))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.hash
	$(call stage,$(1),flow/finish.tcl,finish)

.PHONY: cts-$(1) route-$(1) finish-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/routed.odb
finish-$(1): $(BUILD)/$(1)/final.odb
endef

$(eval $(call backend_rules,mlsd_engine_partition))
$(eval $(call backend_rules,mlsd_distributor))
$(eval $(call backend_rules,mlsd_top,$(VIEWS) $(PARTITION_LEFS) $(PARTITION_LIBS),$(PARTITION_GDS)))

# SIGN-OFF
# Each level is built to GDS and judged whole, the partitions ahead of the top, whose levels check
# reads their runs. A level that fails leaves a mark and the others still run; the target fails
# at the end if any level or own check failed.
SIGNOFF_RUN_JOBS ?= 4
define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(BUILD)/$(1)/final.odb $(2)
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/$(1).failed
	signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_JOBS) || touch $(BUILD)/signoff/$(1).failed
endef
$(eval $(call signoff_rules,mlsd_engine_partition,))
$(eval $(call signoff_rules,mlsd_distributor,))
$(eval $(call signoff_rules,mlsd_top,signoff-mlsd_engine_partition signoff-mlsd_distributor))

.PHONY: signoff own-checks
signoff: signoff-mlsd_top
	$(MAKE) -k own-checks
	@failed=$$(ls $(BUILD)/signoff/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "sign-off failed: $$failed"; exit 1; fi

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

ci: model-check xcheck elaborate-check $(addprefix bench-,$(LEVELS)) ci-flow check-floorplan-test $(addprefix early-,$(LEVELS))
