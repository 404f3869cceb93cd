# release 1.5: eqcheck of the placed netlist of CI's flow against the 1.5 RTL
R15_EQ = $(R15_VARS) EQ_JSON=design_130.json EQ_STAGES=$(R15_DIR)/flow/1_synth_stages

.PHONY: equivalence-1v5
equivalence-1v5:
	$(MAKE) eqcheck EQ_NAME=eqcheck_1v5 EQ_DB=$(R15_DIR)/flow/3_place.odb $(R15_EQ)

# Proof by eqcheck of the 1.5 RTL against the 1.4 RTL with one flop ahead of each synchronizer that
# release 1.5 gives a third stage. It holds for the RTL of commit 428b040, before the seven mends,
# and runs there; the mends make the 1.5 RTL differ from 1.4's by design, so CI no longer runs it.

# golden: the release 1.4 RTL with tests/cases/proof/release-1.4_sync_input_flops.patch; candidate:
# the release 1.5 synthesis. For a bad input, R15_PROOF_FAULT names a fault patch of the 1.5 RTL,
# whose own synthesis is then the candidate, and R15_PROOF_EXPECT the verdict that the target needs.
R15_PROOF_NAME ?= rtl_proof_1v5
R15_PROOF_DIR = $(shell mkdir -p build/proof15 && cd build/proof15 && pwd -P)/$(R15_PROOF_NAME)
R15_PROOF_FAULT ?=
R15_PROOF_EXPECT ?= EQUIVALENT
# with R15_PROOF_SELF=1 the golden is the 1.5 RTL itself, for a fault patch of the mended RTL
R15_PROOF_SELF ?=
R15_PROOF_GOLDEN_JSON = $(if $(R15_PROOF_SELF),design_130.json,design_1v4.json)
R15_PROOF_GOLDEN_FILES = $(shell python3 -c "import json, os; print(' '.join(os.path.basename(f) for f in json.load(open('$(R15_PROOF_GOLDEN_JSON)'))['files']))")

.PHONY: rtl-proof-1v5 rtl-proof-1v5-bad rtl-proof-1v5-bad-reset
rtl-proof-1v5: $(if $(R15_PROOF_FAULT),,rel15-synth)
	rm -rf $(R15_PROOF_DIR)
	mkdir -p $(R15_PROOF_DIR)/in $(R15_PROOF_DIR)/golden
	cp $(EQ_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(R15_PROOF_DIR)/in/cells.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(R15_PROOF_DIR)/in/sram_2p512x32.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(R15_PROOF_DIR)/in/sram_1p512x64.lib
	cp $(EQ_LIBRARY)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $(R15_PROOF_DIR)/in/sram_1p256x48.lib

ifeq ($(R15_PROOF_SELF),)
	cp rtl/release-1.4/*.v $(R15_PROOF_DIR)/golden/
	patch -s -d $(R15_PROOF_DIR)/golden -p3 < tests/cases/proof/release-1.4_sync_input_flops.patch
else
	cp rtl/release-1.5/*.v $(R15_PROOF_DIR)/golden/
endif
	$(GATESYN) ref --top $(DESIGN) --threads $(THREADS) \
		$(addprefix --lib $(R15_PROOF_DIR)/in/,cells.lib sram_2p512x32.lib sram_1p512x64.lib sram_1p256x48.lib) \
		--findings $(R15_PROOF_DIR)/in/golden.found -o $(R15_PROOF_DIR)/in/golden.v \
		$(addprefix $(R15_PROOF_DIR)/golden/,$(R15_PROOF_GOLDEN_FILES)) \
		> $(R15_PROOF_DIR)/golden.log 2>&1 || { tail -20 $(R15_PROOF_DIR)/golden.log; exit 1; }

ifeq ($(R15_PROOF_FAULT),)
	cp $(R15_DIR)/flow/1_synth.v $(R15_PROOF_DIR)/in/candidate.v
	cp -r $(R15_DIR)/flow/1_synth_stages $(R15_PROOF_DIR)/in/stages
else
	mkdir -p $(R15_PROOF_DIR)/candidate $(R15_PROOF_DIR)/synth
	cp rtl/release-1.5/*.v $(R15_PROOF_DIR)/candidate/
	patch -s -d $(R15_PROOF_DIR)/candidate -p3 < $(R15_PROOF_FAULT)
	AFYON_RBC_GRADE=130 FLOW_DIR=$(R15_PROOF_DIR)/synth FLOW_SETTINGS=flow/settings_1v5.tcl \
		RTL_FILES="$(addprefix $(R15_PROOF_DIR)/candidate/,$(notdir $(R15_RTL)))" \
		$(GATESYN) tools/synth.tcl > $(R15_PROOF_DIR)/candidate.log 2>&1 || { tail -20 $(R15_PROOF_DIR)/candidate.log; exit 1; }
	cp $(R15_PROOF_DIR)/synth/1_synth.v $(R15_PROOF_DIR)/in/candidate.v
	cp -r $(R15_PROOF_DIR)/synth/1_synth_stages $(R15_PROOF_DIR)/in/stages
endif

	cp tools/rtl_proof_1v5.yaml $(R15_PROOF_DIR)/job.yaml
	cd $(R15_PROOF_DIR) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.log | tail -1); \
		grep -E "Verdict|Found difference" eqcheck.log | cut -c1-300; \
		echo "$(R15_PROOF_NAME): verdict $${verdict:-none}, exit $$status, expected $(R15_PROOF_EXPECT), $$(( $$(date +%s) - start )) s"; \
		case "$(R15_PROOF_EXPECT)/$$status/$$verdict" in \
			EQUIVALENT/0/EQUIVALENT|NOT-EQUIVALENT/1/NOT-EQUIVALENT) ;; \
			*) exit 1 ;; \
		esac

# the bad input: release 1.5 with the register request synchronizer into clk_core left at two
# stages; eqcheck ended NOT-EQUIVALENT at reg_ack in frame 27, after 139 s on 4 threads
rtl-proof-1v5-bad:
	$(MAKE) rtl-proof-1v5 R15_PROOF_NAME=rtl_proof_1v5_bad R15_PROOF_EXPECT=NOT-EQUIVALENT \
		R15_PROOF_FAULT=tests/cases/faults/rel15_request_sync_two_stages.patch

# The same mutant against the mended 1.5 RTL itself, which CI runs since the proof against 1.4 ends
# with the mends; rtl-self-1v5 is the proof without the patch, EQUIVALENT in 6 s, and the patch makes
# eqcheck end NOT-EQUIVALENT at in_ready after 44 s on 4 threads.
.PHONY: rtl-self-1v5 rtl-fault-1v5-reset
rtl-self-1v5:
	$(MAKE) rtl-proof-1v5 R15_PROOF_SELF=1 R15_PROOF_NAME=rtl_self_1v5

rtl-fault-1v5-reset:
	$(MAKE) rtl-proof-1v5 R15_PROOF_SELF=1 R15_PROOF_NAME=rtl_fault_1v5_reset R15_PROOF_EXPECT=NOT-EQUIVALENT \
		R15_PROOF_FAULT=tests/cases/faults/rel15_core_link_reset_stage_stuck.patch

# mutant 15 of the grade's sign-off mutant run, which the bench does not catch: the middle stage of
# the core reset's synchronizer into clk_in stuck at 1; eqcheck ended NOT-EQUIVALENT at in_ready
# after 42 s on 4 threads
rtl-proof-1v5-bad-reset:
	$(MAKE) rtl-proof-1v5 R15_PROOF_NAME=rtl_proof_1v5_bad_reset R15_PROOF_EXPECT=NOT-EQUIVALENT \
		R15_PROOF_FAULT=tests/cases/faults/rel15_core_link_reset_stage_stuck.patch
