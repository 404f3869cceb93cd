# synthesis by gatesyn, layout stages by laypnr; openroad only draws and checks
GATESYN ?= gatesyn
LAYPNR ?= laypnr

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	rm -rf $(FLOW_DIR)/1_synth_stages
	start=$$(date +%s); $(GATESYN) tools/synth.tcl > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt
	grep -E "FLOW-040|^cells|^area" $(FLOW_DIR)/1_synth.log

# run_stage OUTPUT INPUT SCRIPTS
define run_stage
	start=$$(date +%s); STAGE_INPUT=$(2) STAGE_OUTPUT=$(1) STAGE_SCRIPTS="$(3)" $(LAYPNR) -exit flow/stage.tcl > $(basename $(1)).log 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt
endef

$(FLOW_DIR)/2_1_macros.odb $(FLOW_DIR)/2_1_outline.txt &: $(FLOW_DIR)/2_1_macros.inputs
	$(call run_stage,$(FLOW_DIR)/2_1_macros.odb,$(FLOW_DIR)/1_synth.v,flow/floorplan.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(call run_stage,$@,$(FLOW_DIR)/2_1_macros.odb,flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def &: $(FLOW_DIR)/3_place.inputs
	$(call run_stage,$(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/2_floorplan.odb,flow/place.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(call run_stage,$@,$(FLOW_DIR)/3_place.odb,flow/cts.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.inputs
	$(call run_stage,$@,$(FLOW_DIR)/4_cts.odb,flow/route.tcl)
