SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= eq_lane
THREADS ?= 8
BUILD := build/$(LEVEL)
LANE := build/eq_lane
FLOW_SDC := constraints/$(LEVEL)_func.sdc
export LEVEL THREADS BUILD FLOW_SDC

design_json = $(if $(filter eq_lane,$(1)),designs/eq_lane.json,design.json)
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(LEVEL)))
# the top reads the lane as a black box from the lane's own timing view
RTL_FILES := $(if $(filter seward_eq,$(LEVEL)),$(filter-out rtl/eq_lane.sv rtl/lane_%.sv,$(DESIGN_FILES)),$(DESIGN_FILES))
export RTL_FILES

LONGLIFE := build/longlife/longlife.sdc
# the level's floorplan scripts; its clock script is an input of the clock stage alone
LEVEL_TCL := $(filter-out flow/$(LEVEL)/clock.tcl,$(wildcard flow/$(LEVEL)/*.tcl))
LANE_VIEWS := $(LANE)/views/eq_lane.lef $(foreach corner,slow typ fast,$(LANE)/views/eq_lane_$(corner).lib)
VIEWS_FOR_LEVEL := $(if $(filter seward_eq,$(LEVEL)),lane-views $(LANE_VIEWS))

OPENROAD := openroad -no_init -exit -threads $(THREADS)
run_stage = mkdir -p $(BUILD)/logs $(BUILD)/reports && start=$$(date +%s) && \
	$(1) 2>&1 | tee $(BUILD)/logs/$(2).log && \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/reports/$(2)_runtime.txt

# A stage reruns when the content of its inputs changes: its stamp holds their hash and is
# rewritten only when that hash moves.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE lane-views,$^) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan global-place place views picture route-picture ci-flow check-floorplan lane-views clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global-place: $(BUILD)/3_1_place_gp.odb
place: $(BUILD)/3_place.odb

# long-life set-up from the installed kit
$(LONGLIFE): build/longlife/inputs.sha
	python3 scripts/longlife.py --out build/longlife

build/longlife/inputs.sha: scripts/longlife.py FORCE
	$(hash_inputs)

# synthesis
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	$(call run_stage,yosys -c flow/lib/synth.tcl,1_synth)

$(BUILD)/stamps/synth.sha: $(RTL_FILES) flow/lib/synth.tcl flow/lib/abc_delay.script flow/$(LEVEL)/synth.tcl \
		$(filter %.lib,$(VIEWS_FOR_LEVEL)) FORCE
	$(hash_inputs)

# floorplan
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call run_stage,$(OPENROAD) flow/lib/floorplan.tcl,2_floorplan)

$(BUILD)/stamps/floorplan.sha: $(BUILD)/1_synth.v flow/lib/common.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl \
		$(LEVEL_TCL) $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# placement
$(BUILD)/3_1_place_gp.odb: $(BUILD)/stamps/global_place.sha
	$(call run_stage,$(OPENROAD) flow/lib/global_place.tcl,3_1_place_gp)

$(BUILD)/stamps/global_place.sha: $(BUILD)/2_floorplan.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/scan.tcl \
		flow/lib/global_place.tcl flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.sha
	$(call run_stage,$(OPENROAD) flow/lib/place.tcl,3_place)

$(BUILD)/stamps/place.sha: $(BUILD)/3_1_place_gp.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/place.tcl flow/lib/estimates.tcl \
		flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# views of a hardened level for the level above, one corner a session
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE
views: $(BUILD)/views/$(LEVEL).lef

$(BUILD)/views/$(LEVEL).lef $(foreach corner,slow typ fast,$(BUILD)/views/$(LEVEL)_$(corner).lib) &: $(BUILD)/stamps/views.sha
	for corner in slow typ fast; do \
		$(call run_stage,CORNER=$$corner $(OPENROAD) flow/lib/views.tcl,views_$${corner}) || exit 1; \
	done

$(BUILD)/stamps/views.sha: $(BUILD)/$(VIEW_SOURCE).odb flow/lib/common.tcl flow/lib/views.tcl flow/$(LEVEL)/setup.tcl \
		$(FLOW_SDC) $(LONGLIFE) FORCE
	$(hash_inputs)

lane-views:
	$(MAKE) LEVEL=eq_lane views

ifeq ($(LEVEL),seward_eq)
$(LANE_VIEWS): lane-views ;
endif

# a small picture of the placed level
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
picture: $(BUILD)/3_place.odb
	ODB=$< DEF=$(BUILD)/3_place.def $(OPENROAD) flow/lib/def.tcl > $(BUILD)/logs/def.log
	$(PYTHON_EXE) flow/lib/picture.py --def $(BUILD)/3_place.def --png $(BUILD)/$(LEVEL)_place.png --width 480 \
		$(KIT_LEFS) $(if $(filter seward_eq,$(LEVEL)),$(LANE)/views/eq_lane.lef)

route-picture: $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/lib/picture.py --routed --def $(BUILD)/6_final.def --png $(BUILD)/$(LEVEL)_route.png --width 640 \
		$(KIT_LEFS) $(if $(filter seward_eq,$(LEVEL)),$(LANE)/views/eq_lane.lef)

# the floorplan and scan targets on the placed database
check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --odb $<

# the flow in CI: the lane through global placement, held to its floorplan
ci-flow:
	$(MAKE) LEVEL=eq_lane build/eq_lane/3_1_place_gp.odb
	python3 scripts/check_floorplan.py --level eq_lane --odb build/eq_lane/3_1_place_gp.odb --global-placement

clean:
	rm -rf $(BUILD)

FORCE:

include ci.mk
include route.mk
include final.mk
include test.mk
include signoff.mk
include handoff.mk
