TRUNK_NDR := build/longlife/trunk_ndr.tcl

.PHONY: cts global-route route eco eco-size eco-skew eco-ties

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
eco-size: $(BUILD)/5_3_eco_size.odb
eco-skew: $(BUILD)/5_4_eco_skew.odb
eco-ties: $(BUILD)/5_5_eco_ties.odb

# the trunk rule is written together with the long-life file
$(TRUNK_NDR): $(LONGLIFE) ;

# clock tree
$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.sha
	$(call run_stage,$(OPENROAD) flow/lib/cts.tcl,4_cts)

$(BUILD)/stamps/cts.sha: $(BUILD)/3_place.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/cts.tcl flow/lib/estimates.tcl \
		flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/clock.tcl $(FLOW_SDC) $(LONGLIFE) $(TRUNK_NDR) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# global route
$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/global_route.sha
	$(call run_stage,$(OPENROAD) flow/lib/global_route.tcl,5_1_grt)

$(BUILD)/stamps/global_route.sha: $(BUILD)/4_cts.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/global_route.tcl flow/lib/diodes.tcl \
		flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# detailed route
$(BUILD)/5_route.odb: $(BUILD)/stamps/route.sha
	$(call run_stage,$(OPENROAD) flow/lib/route.tcl,5_route)

$(BUILD)/stamps/route.sha: $(BUILD)/5_1_grt.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/route.tcl flow/lib/droute.tcl \
		flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# timing repair on the routed database
$(BUILD)/5_eco.odb: $(BUILD)/stamps/eco.sha
	$(call run_stage,EXTRACT_SOURCE=5_route EXTRACT_OUT=5_2_eco_input $(OPENROAD) flow/lib/extract.tcl,5_2_eco_input)
	$(call run_stage,$(OPENROAD) flow/lib/eco.tcl,5_eco)

$(BUILD)/stamps/eco.sha: $(BUILD)/5_route.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/droute.tcl flow/lib/diodes.tcl \
		flow/lib/estimates.tcl flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) $(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# driver sizing on the repaired database, with the parasitics of its own wires
$(BUILD)/5_3_eco_size.odb: $(BUILD)/stamps/eco_size.sha
	$(call run_stage,EXTRACT_SOURCE=5_eco EXTRACT_OUT=5_3_size_input $(OPENROAD) flow/lib/extract.tcl,5_3_size_input)
	$(call run_stage,$(OPENROAD) flow/lib/eco_size.tcl,5_3_eco_size)

$(BUILD)/stamps/eco_size.sha: $(BUILD)/5_eco.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/extract.tcl flow/lib/eco_size.tcl \
		flow/lib/sizing.tcl flow/lib/droute.tcl flow/lib/diodes.tcl flow/lib/estimates.tcl flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) \
		$(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# useful skew and electrical margins on sign-off's parasitics
$(BUILD)/5_4_eco_skew.odb: $(BUILD)/stamps/eco_skew.sha
	$(call run_stage,EXTRACT_SOURCE=5_3_eco_size EXTRACT_OUT=5_4_skew_input $(OPENROAD) flow/lib/extract.tcl,5_4_skew_input)
	$(call run_stage,$(OPENROAD) flow/lib/eco_skew.tcl,5_4_eco_skew)

$(BUILD)/stamps/eco_skew.sha: $(BUILD)/5_3_eco_size.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/extract.tcl flow/lib/eco_skew.tcl \
		flow/lib/sizing.tcl flow/lib/droute.tcl flow/lib/diodes.tcl flow/lib/estimates.tcl flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) \
		$(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)

# tie cells of the memories' pins beside their pins, on the routed database
$(BUILD)/5_5_eco_ties.odb: $(BUILD)/stamps/eco_ties.sha
	$(call run_stage,$(OPENROAD) flow/lib/eco_ties.tcl,5_5_eco_ties)

$(BUILD)/stamps/eco_ties.sha: $(BUILD)/5_4_eco_skew.odb flow/lib/common.tcl flow/lib/checks.tcl flow/lib/eco_ties.tcl \
		flow/lib/sizing.tcl flow/lib/droute.tcl flow/lib/diodes.tcl flow/$(LEVEL)/setup.tcl $(FLOW_SDC) $(LONGLIFE) \
		$(VIEWS_FOR_LEVEL) FORCE
	$(hash_inputs)
