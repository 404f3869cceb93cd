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

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place_chains.rpt &: $(FLOW_DIR)/3_place.inputs
	$(call run_stage,$(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/2_floorplan.odb,flow/place.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(call run_stage,$@,$(FLOW_DIR)/3_place.odb,flow/cts.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.inputs
	$(call run_stage,$@,$(FLOW_DIR)/4_cts.odb,flow/route.tcl)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(FLOW_DIR)/6_final.inputs
	$(call run_stage,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/5_route.odb,flow/final.tcl)

# views, each Liberty model in a session with one corner loaded
VIEW_RUN = FLOW_SETTINGS=$(FLOW_SETTINGS) VIEWS_DIR=$(VIEWS_DIR) ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(LAYPNR) -exit flow/views.tcl

$(VIEWS_DIR)/$(DESIGN).lef: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds flow/views.tcl $(wildcard constraints/*.sdc) $(PIN_ORDER)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc_without_drivers
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(PIN_ORDER) $(VIEWS_DIR)/$(DESIGN)_pin_order.txt
	for file in constraints/*.sdc; do grep -v '^set_driving_cell' $$file > $(VIEWS_DIR)/sdc_without_drivers/$$(basename $$file); done
	VIEW_STEP=abstract $(VIEW_RUN) > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	for mode in func shift; do \
		VIEW_STEP=sdc VIEW_MODE=$$mode $(VIEW_RUN) > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
		VIEW_STEP=liberty VIEW_CORNER=$$corner $(VIEW_RUN) > $(VIEWS_DIR)/liberty_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_$$corner.log; exit 1; }; \
	done
	ls $(VIEWS_DIR)

# ECO on the final database, which it writes again only when it repaired something
eco: $(FLOW_DIR)/6_final.odb
	start=$$(date +%s); STAGE_INPUT=$(FLOW_DIR)/6_final.odb STAGE_OUTPUT=$(FLOW_DIR)/6_final.odb STAGE_SCRIPTS=flow/eco.tcl \
		$(LAYPNR) -exit flow/stage.tcl > $(FLOW_DIR)/6_eco.log 2>&1 || { tail -30 $(FLOW_DIR)/6_eco.log; exit 1; }; \
	echo "6_eco $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt
	grep "^eco:" $(FLOW_DIR)/6_eco.log
