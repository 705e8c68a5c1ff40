# final database, netlist and parasitics, then the GDS
# the lane's memory tie cells get a stage of their own after the skew stage (flow/lib/eco_ties.tcl)
FINAL_SOURCE ?= $(if $(filter eq_lane,$(LEVEL)),5_5_eco_ties,5_4_eco_skew)
export FINAL_SOURCE
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
LEVEL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(if $(filter seward_eq,$(LEVEL)),$(LANE)/6_final.gds)

.PHONY: final gds

final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb: $(BUILD)/stamps/final.sha
	$(call run_stage,$(OPENROAD) flow/lib/final.tcl,6_final)

$(BUILD)/stamps/final.sha: $(BUILD)/$(FINAL_SOURCE).odb flow/lib/common.tcl flow/lib/final.tcl \
		flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# The technology file names its LEFs relative to the DEF's folder; read from anywhere else the
# DEF loses its vias with only a warning. The kit's memory layout holds eight of its BITKIT
# cells empty, which the merge would otherwise count as missing.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(LEVEL_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(KIT_LEFS) $(if $(filter seward_eq,$(LEVEL)),$(LANE)/views/eq_lane.lef)
	$(call run_stage,GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(LEVEL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/6_final.tmp.gds \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,6_gds)
	mv $(BUILD)/6_final.tmp.gds $@

# The flat top's sign-off DRC does not end within a working session, so the top's own layout
# is also checked by the kit's deck with the lanes left empty. Each lane is judged by its own
# sign-off run; the die's density rules are left to sign-off. Markers inside the kit's memories
# are listed but not counted, since sign-off takes the kit's macros as black boxes.
BAND_GDS ?= $(BUILD)/band_drc/$(LEVEL)_band.gds
BAND_TOP ?= $(LEVEL)
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: band-gds band-drc

band-gds: $(BUILD)/6_final.odb
	mkdir -p $(dir $(BAND_GDS))
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*|eq_lane' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(filter-out $(LANE)/6_final.gds,$(LEVEL_GDS))" -rd seal_file="" -rd out_file=$(BAND_GDS) \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

band-drc:
	rm -rf $(dir $(BAND_GDS))run && mkdir -p $(dir $(BAND_GDS))run
	-$(PYTHON_EXE) $(DRC_DECK) --path $(BAND_GDS) --topcell $(BAND_TOP) --run_mode deep --mp $(THREADS) --no_density \
		--run_dir $(dir $(BAND_GDS))run > $(dir $(BAND_GDS))run.log 2>&1
	@grep -q "DRC Check Passed\|Violations were detected" $(dir $(BAND_GDS))run.log || \
		{ echo "drc: the kit's deck did not finish, see $(dir $(BAND_GDS))run.log"; exit 1; }
	python3 scripts/drc_counts.py --black-box 'RM_IHPSG13_1P_*' $(dir $(BAND_GDS))run/*_full.lyrdb
