# release 1.4: proofs by eqcheck of the placed and final netlists against the 1.4 RTL, and of the
# 1.4 RTL against the 1.3 RTL with each clock gate read as an enable of its registers
R14_EQ = $(R14_VARS) EQ_JSON=design_1v4.json EQ_STAGES=$(R14_DIR)/flow/1_synth_stages

.PHONY: equivalence-1v4 equivalence-final-1v4 rtl-proof-1v4
equivalence-1v4:
	$(MAKE) eqcheck EQ_NAME=eqcheck_1v4 EQ_DB=$(R14_DIR)/flow/3_place.odb $(R14_EQ)

equivalence-final-1v4:
	$(MAKE) eqcheck EQ_NAME=eqcheck_final_1v4 EQ_DB=$(R14_DIR)/flow/7_eco.odb $(R14_EQ)

# golden: the release 1.3 RTL as make eco13-src builds it, with the journal read that release 1.4
# no longer makes taken out by tests/cases/proof/release-1.3_dropped_read.patch; candidate: the
# release 1.4 synthesis, which the sign-off command holds to the 1.4 RTL, each clock gate read as an
# enable. For a bad input, R14_PROOF_FAULT names a fault patch of the 1.4 RTL, whose synthesis is
# then the candidate, and R14_PROOF_EXPECT the verdict that the target needs.
R14_PROOF_NAME ?= rtl_proof_1v4
R14_PROOF_DIR = $(shell mkdir -p build/cons && cd build/cons && pwd -P)/$(R14_PROOF_NAME)
R14_PROOF_FAULT ?=
R14_PROOF_EXPECT ?= EQUIVALENT
R14_PROOF_FILES = $(shell python3 -c "import json, os; print(' '.join(os.path.basename(f) for f in json.load(open('design_1v4.json'))['files']))")
rtl-proof-1v4: $(E13_DIR)/design.json $(if $(R14_PROOF_FAULT),,rel14-synth)
	rm -rf $(R14_PROOF_DIR)
	mkdir -p $(R14_PROOF_DIR)/in $(R14_PROOF_DIR)/golden
	cp $(EQ_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/cells.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/sram_2p512x32.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/sram_1p512x64.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(R14_PROOF_DIR)/in/sram_1p256x48.lib
	cp $(E13_DIR)/src/rtl/*.v $(R14_PROOF_DIR)/golden/
	patch -s -d $(R14_PROOF_DIR)/golden -p1 < tests/cases/proof/release-1.3_dropped_read.patch
	$(GATESYN) ref --top $(DESIGN) --threads $(THREADS) \
		$(addprefix --lib $(R14_PROOF_DIR)/in/,cells.lib sram_2p512x32.lib sram_1p512x64.lib sram_1p256x48.lib) \
		--findings $(R14_PROOF_DIR)/in/golden.found -o $(R14_PROOF_DIR)/in/golden.v \
		$(addprefix $(R14_PROOF_DIR)/golden/,$(R14_PROOF_FILES)) \
		> $(R14_PROOF_DIR)/golden.log 2>&1 || { tail -20 $(R14_PROOF_DIR)/golden.log; exit 1; }
ifeq ($(R14_PROOF_FAULT),)
	cp $(R14_DIR)/flow/1_synth.v $(R14_PROOF_DIR)/in/candidate.v
	cp -r $(R14_DIR)/flow/1_synth_stages $(R14_PROOF_DIR)/in/stages
else
	mkdir -p $(R14_PROOF_DIR)/candidate $(R14_PROOF_DIR)/synth
	cp rtl/release-1.4/*.v $(R14_PROOF_DIR)/candidate/
	patch -s -d $(R14_PROOF_DIR)/candidate -p3 < $(R14_PROOF_FAULT)
	FLOW_DIR=$(R14_PROOF_DIR)/synth FLOW_SETTINGS=flow/settings_1v4.tcl \
		RTL_FILES="$(addprefix $(R14_PROOF_DIR)/candidate/,$(R14_PROOF_FILES))" \
		$(GATESYN) tools/synth.tcl > $(R14_PROOF_DIR)/candidate.log 2>&1 || { tail -20 $(R14_PROOF_DIR)/candidate.log; exit 1; }
	cp $(R14_PROOF_DIR)/synth/1_synth.v $(R14_PROOF_DIR)/in/candidate.v
	cp -r $(R14_PROOF_DIR)/synth/1_synth_stages $(R14_PROOF_DIR)/in/stages
endif
	cp tools/rtl_proof_1v4.yaml $(R14_PROOF_DIR)/job.yaml
	cd $(R14_PROOF_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.log | tail -1); \
		grep -E "Verdict|Found difference" eqcheck.log | cut -c1-300; \
		echo "rtl-proof-1v4: verdict $${verdict:-none}, exit $$status, expected $(R14_PROOF_EXPECT)"; \
		case "$(R14_PROOF_EXPECT)/$$status/$$verdict" in \
			EQUIVALENT/0/EQUIVALENT|NOT-EQUIVALENT/1/NOT-EQUIVALENT) ;; \
			*) exit 1 ;; \
		esac

# the bad input: release 1.4 with the enable of the journal's decoded-word gate lacking the term
# of fetch and register reads; eqcheck ends NOT-EQUIVALENT at reg_rdata in about two minutes
.PHONY: rtl-proof-1v4-bad rtl-proof-1v4-mutant28
rtl-proof-1v4-bad: $(E13_DIR)/design.json
	$(MAKE) rtl-proof-1v4 R14_PROOF_NAME=rtl_proof_1v4_bad R14_PROOF_EXPECT=NOT-EQUIVALENT \
		R14_PROOF_FAULT=tests/cases/faults/rel14_read_word_gate_term.patch

# release 1.4 with the enable of staging entry 0's gate lacking its staging term (mutant 28), which
# changes nothing reachable, since no more than three staging entries are ever full; eqcheck ended
# INCONCLUSIVE on it after 1,301 s and cannot end NOT-EQUIVALENT, so this target fails, as listed
rtl-proof-1v4-mutant28: $(E13_DIR)/design.json
	$(MAKE) rtl-proof-1v4 R14_PROOF_NAME=rtl_proof_1v4_mutant28 R14_PROOF_EXPECT=NOT-EQUIVALENT \
		R14_PROOF_FAULT=tests/cases/faults/rel14_stage_entry0_gate.patch
