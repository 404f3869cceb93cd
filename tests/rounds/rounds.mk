# rounds beside the locked bench on release 1.4 and 1.5, and their fault patches
ROUNDS_DIR ?= build/rounds
ROUNDS_JSON ?= design_1v4.json
ROUNDS_THREADS ?= 4
ROUNDS_TOP = afyon_rbc_rounds_tb
ROUNDS_TESTS = tail_gate map_checkpoint suspect_clean_read map_state_suspect map_sizes stage_queue retx_replace
ROUNDS_PERIODS ?= 8.695 7.692
ROUNDS_SEED ?= 1
ROUNDS_TIMEOUT ?= 120
ROUNDS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROUNDS_JSON)"))["files"]))')
ROUNDS_SOURCES = tb/complete/rbc_model.sv tests/rounds/afyon_rbc_rounds_tb.sv
ROUNDS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ROUNDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ROUNDS_MODELS = $(ROUNDS_CELLS)/sg13g2_udp.v $(ROUNDS_CELLS)/sg13g2_stdcell.v \
	$(addprefix $(ROUNDS_SRAM)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v) tb/complete/rbc_journal_sram.sv $(ROUNDS_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# Fault patch and the round that it must fail. Release 1.5 keeps 1.4's journal, so the 1.5 staging
# patch applies to either copy, and its ingress differs only in synchronizer stages, so the two
# retransmission patches apply to the 1.4 copy with an offset. rel15_stage_entry0_loads_unstaged is
# left out, because it harms a record only with four extents waiting, and the write path stops at three.
ROUNDS_FAULTS ?= \
	rel14_tail_gate_term:tail_gate \
	rel14_stage_index_checkpoint_term:map_checkpoint \
	rel14_fetch_index_stage_term:map_checkpoint \
	rel14_stale_fetch_reported_done:suspect_clean_read \
	rel14_suspect_kept_on_clean_read:suspect_clean_read \
	rel14_register_read_clears_suspect:suspect_clean_read \
	rel14_map_state_index_masked:map_state_suspect \
	rel14_records_limit_full_map_only:map_sizes \
	rel15_stage_entry1_tail_ignored:stage_queue \
	rel15_retx_newer_request_dropped:retx_replace \
	rel15_retx_held_request_kept:retx_replace

# $(1) object folder, $(2) RTL files
define rounds_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(ROUNDS_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(1) --top-module $(ROUNDS_TOP) \
		$(ROUNDS_MODELS) $(2) $(ROUNDS_SOURCES) > $(1)/../build.log 2>&1 || { grep -m 10 %Error $(1)/../build.log; exit 1; }
endef

.PHONY: rounds rounds-faults rounds-1v5 rounds-1v5-faults

$(ROUNDS_DIR)/obj/V$(ROUNDS_TOP): $(ROUNDS_SOURCES) $(ROUNDS_RTL) $(ROUNDS_JSON) tb/complete/rbc_journal_sram.sv
	$(call rounds_build,$(ROUNDS_DIR)/obj,$(ROUNDS_RTL))

# a run passes when its last line is BENCH PASS and it has no BENCH FAIL and no %Error
rounds: $(ROUNDS_DIR)/obj/V$(ROUNDS_TOP)
	@failed=0; for period in $(ROUNDS_PERIODS); do \
		mkdir -p $(ROUNDS_DIR)/$$period; \
		for test in $(ROUNDS_TESTS); do \
			log=$(ROUNDS_DIR)/$$period/$$test.log; \
			start=$$(date +%s); \
			timeout $(ROUNDS_TIMEOUT) $(ROUNDS_DIR)/obj/V$(ROUNDS_TOP) +verilator+seed+$(ROUNDS_SEED) +test=$$test \
				+period_ns=$$period > $$log 2>&1; \
			seconds=$$(( $$(date +%s) - start )); \
			verdict=$$(grep -h "BENCH \(PASS\|FAIL\)" $$log | tail -1); \
			printf '%-20s %-6s %-4s %s\n' $$test $$period "$${seconds}s" "$${verdict:-no verdict}"; \
			last=$$(grep -v '^- ' $$log | tail -1); \
			[ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error" $$log || failed=1; \
		done; \
	done; exit $$failed

# each patch on a copy of the 1.4 RTL; the round must end in BENCH FAIL, and a build that fails or a
# run without a verdict counts against the target as well. A patch named by consecutive pairs is
# built once, so the logs of all its rounds stay in its folder.
rounds-faults:
	@failed=0; built=; for pair in $(ROUNDS_FAULTS); do \
		fault=$${pair%%:*}; test=$${pair##*:}; dir=$(ROUNDS_DIR)/faults/$$fault; \
		if [ ! -f tests/cases/faults/$$fault.patch ]; then \
			echo "$$fault: no patch tests/cases/faults/$$fault.patch"; failed=1; continue; fi; \
		if [ "$$fault" != "$$built" ]; then \
			built=$$fault; rm -rf $$dir; mkdir -p $$dir/rtl; \
			cp $(ROUNDS_RTL) $$dir/rtl/; \
			if ! patch -s -d $$dir/rtl -p3 < tests/cases/faults/$$fault.patch; then \
				echo "$$fault: patch does not apply"; failed=1; continue; fi; \
			if ! $(MAKE) --no-print-directory -f tests/rounds/rounds.mk $$dir/obj/V$(ROUNDS_TOP) \
				ROUNDS_FAULT_RTL="$(addprefix $$dir/rtl/,$(notdir $(ROUNDS_RTL)))" > $$dir/make.log 2>&1; then \
				echo "$$fault: build failed"; tail -5 $$dir/make.log; failed=1; continue; fi; \
		fi; \
		timeout $(ROUNDS_TIMEOUT) $$dir/obj/V$(ROUNDS_TOP) +verilator+seed+$(ROUNDS_SEED) +test=$$test \
			+period_ns=8.695 > $$dir/$$test.log 2>&1; \
		verdict=$$(grep -h "BENCH FAIL" $$dir/$$test.log | head -1 | cut -c1-200); \
		if grep -q "BENCH FAIL" $$dir/$$test.log; then \
			printf '%-38s %-20s caught: %s\n' $$fault $$test "$$verdict"; \
		elif [ "$$(grep -v '^- ' $$dir/$$test.log | tail -1)" = "BENCH PASS" ]; then \
			printf '%-38s %-20s MISSED, BENCH PASS\n' $$fault $$test; failed=1; \
		else \
			printf '%-38s %-20s no verdict\n' $$fault $$test; failed=1; \
		fi; \
	done; exit $$failed

$(ROUNDS_DIR)/faults/%/obj/V$(ROUNDS_TOP): $(ROUNDS_SOURCES)
	$(call rounds_build,$(ROUNDS_DIR)/faults/$*/obj,$(ROUNDS_FAULT_RTL))

# Release 1.5 runs the same rounds in its own folder, with short_extent_runs and short_extent_limit
# added. Release 1.4 is frozen with the read pause after short extents, so both stay out of its list.
ROUNDS_1V5_DIR ?= build/rounds15
ROUNDS_1V5_TESTS = $(ROUNDS_TESTS) short_extent_runs short_extent_limit
ROUNDS_1V5_FAULTS ?= rel15_fetch_queue_two:short_extent_runs rel15_fetch_queue_two:short_extent_limit

rounds-1v5:
	@$(MAKE) --no-print-directory -f tests/rounds/rounds.mk rounds PDK_ROOT=$(PDK_ROOT) ROUNDS_JSON=design_130.json \
		ROUNDS_DIR=$(ROUNDS_1V5_DIR) ROUNDS_TESTS="$(ROUNDS_1V5_TESTS)"

# each patch on a copy of the 1.5 RTL, as in rounds-faults
rounds-1v5-faults:
	@$(MAKE) --no-print-directory -f tests/rounds/rounds.mk rounds-faults PDK_ROOT=$(PDK_ROOT) \
		ROUNDS_JSON=design_130.json ROUNDS_DIR=$(ROUNDS_1V5_DIR) ROUNDS_FAULTS="$(ROUNDS_1V5_FAULTS)"
