# equivalence of the last CI netlist (placed, scan stitched) with the RTL
EQCHECK ?= eqcheck
EQ_NAME ?= eqcheck
EQ_DIR = $(shell mkdir -p build/cons && cd build/cons && pwd -P)/$(EQ_NAME)
EQ_DB ?= $(FLOW_DIR)/3_place.odb
EQ_JSON ?= design.json
EQ_STAGES ?= $(FLOW_DIR)/1_synth_stages
EQ_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(EQ_JSON)'))['files']))")

.PHONY: eqcheck

# eqcheck refuses links and inputs in its own folder, so every input is copied one folder below it
eqcheck: $(EQ_DB) $(FLOW_DIR)/1_synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(EQ_DIR)/in/cells.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(EQ_DIR)/in/sram_2p512x32.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(EQ_DIR)/in/sram_1p512x64.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(EQ_DIR)/in/sram_1p256x48.lib
	cp -rL $(EQ_STAGES) $(EQ_DIR)/in/stages

	$(GATESYN) ref --top $(DESIGN) --remove-port scan_out --threads $(THREADS) \
		$(addprefix --lib $(EQ_DIR)/in/,cells.lib sram_2p512x32.lib sram_1p512x64.lib sram_1p256x48.lib) \
		--findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v $(EQ_DESIGN_FILES) \
		> $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }

	EQ_PLACED_DB=$(EQ_DB) EQ_NETLIST=$(EQ_DIR)/in/placed.v \
		$(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(if $(EQ_RENAME),sed -i -f $(EQ_RENAME) $(EQ_DIR)/in/placed.v)

	cp tools/eqcheck_job.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -E "Verdict" eqcheck.log; [ $$status -eq 0 ] || { echo "eqcheck exit $$status"; exit 1; }

# the name that CI and the documents use
.PHONY: equivalence
equivalence: eqcheck

# the final netlists of both releases against their RTL, as a proof of every compare point
.PHONY: equivalence-final equivalence-final-eco
equivalence-final: $(FLOW_DIR)/7_eco.odb
	$(MAKE) eqcheck EQ_NAME=eqcheck_final_1v0 EQ_DB=$(FLOW_DIR)/7_eco.odb

equivalence-final-eco: $(ECO_DIR)/8_patch.odb
	$(MAKE) eqcheck EQ_NAME=eqcheck_final_1v1 EQ_DB=$(ECO_DIR)/8_patch.odb EQ_JSON=$(ECO_DIR)/design.json EQ_STAGES=$(ECO_DIR)/1_synth_stages
