# release 1.4: proofs by eqcheck of the placed and final netlists against the 1.4 RTL, and of the
# 1.4 RTL against the 1.3 RTL with each clock gate read as an enable of its registers
R14_EQ = $(R14_VARS) EQ_JSON=design_1v4.json EQ_STAGES=$(R14_DIR)/flow/1_synth_stages

.PHONY: equivalence-1v4 equivalence-final-1v4 rtl-proof-1v4
equivalence-1v4:
	$(MAKE) eqcheck EQ_NAME=eqcheck_1v4 EQ_DB=$(R14_DIR)/flow/3_place.odb $(R14_EQ)

equivalence-final-1v4:
	$(MAKE) eqcheck EQ_NAME=eqcheck_final_1v4 EQ_DB=$(R14_DIR)/flow/7_eco.odb $(R14_EQ)

# golden: the release 1.3 RTL as make eco13-src builds it; candidate: the synthesis of the 1.4 RTL,
# which sign-off's own proof holds to the 1.4 RTL, with each clock gate read as an enable
R14_PROOF_DIR = $(shell mkdir -p build/cons && cd build/cons && pwd -P)/rtl_proof_1v4
rtl-proof-1v4: $(E13_DIR)/design.json rel14-synth
	rm -rf $(R14_PROOF_DIR)
	mkdir -p $(R14_PROOF_DIR)/in
	cp $(EQ_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/cells.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/sram_2p512x32.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/sram_1p512x64.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/sram_1p256x48.lib
	cp $(R14_DIR)/flow/1_synth.v $(R14_PROOF_DIR)/in/candidate.v
	$(GATESYN) ref --top $(DESIGN) --threads $(THREADS) \
		$(addprefix --lib $(R14_PROOF_DIR)/in/,cells.lib sram_2p512x32.lib sram_1p512x64.lib sram_1p256x48.lib) \
		--findings $(R14_PROOF_DIR)/in/golden.found -o $(R14_PROOF_DIR)/in/golden.v \
		$$(python3 -c "import json; print(' '.join(json.load(open('$(E13_DIR)/design.json'))['files']))") \
		> $(R14_PROOF_DIR)/golden.log 2>&1 || { tail -20 $(R14_PROOF_DIR)/golden.log; exit 1; }
	cp tools/rtl_proof_1v4.yaml $(R14_PROOF_DIR)/job.yaml
	cd $(R14_PROOF_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -E "Verdict" eqcheck.log; [ $$status -eq 0 ] || { echo "eqcheck exit $$status: no proof"; exit 1; }
