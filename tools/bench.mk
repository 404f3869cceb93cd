# testbench runs, in Verilator (bench) and in Poppy (bench-sim)
BENCH_DIR ?= build/bench
BENCH_JSON ?= design.json
BENCH_TOP = afyon_rbc_tb
BENCH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')
BENCH_SEED ?= 1
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STDCELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
STDCELL_MODELS = $(STDCELL_VERILOG)/sg13g2_udp.v $(STDCELL_VERILOG)/sg13g2_stdcell.v
# journal macro model, replaced from release 1.1 on by tb/rbc_journal_sram.sv, which takes upsets
JOURNAL_SRAM_MODEL ?= $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SRAM_MODELS = $(STDCELL_MODELS) $(addprefix $(SRAM_VERILOG)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v) \
	$(JOURNAL_SRAM_MODEL) $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

.PHONY: bench bench-sim

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_JSON) $(JOURNAL_SRAM_MODEL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) $(SRAM_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || { grep -m 10 %Error $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; for test in $(BENCH_TESTS); do \
		$(BENCH_DIR)/obj/V$(BENCH_TOP) +verilator+seed+$(BENCH_SEED) +test=$$test > $(BENCH_DIR)/$$test.log 2>&1; \
		verdict=$$(grep -h "BENCH \(PASS\|FAIL\)" $(BENCH_DIR)/$$test.log | tail -1); \
		printf '%-16s %s\n' $$test "$${verdict:-no verdict}"; \
		grep -h "^FIGURE" $(BENCH_DIR)/$$test.log | sed 's/^/                 /'; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1); \
		[ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error" $(BENCH_DIR)/$$test.log || failed=1; \
	done; exit $$failed

$(BENCH_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_JSON) $(JOURNAL_SRAM_MODEL)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(SRAM_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/files.f
	@failed=0; for test in $(BENCH_TESTS); do \
		poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 1 +test=$$test \
			> $(BENCH_DIR)/$$test.poppy.log 2>&1; \
		verdict=$$(grep -h "BENCH \(PASS\|FAIL\)" $(BENCH_DIR)/$$test.poppy.log | tail -1); \
		printf '%-16s %s\n' $$test "$${verdict:-no verdict}"; \
		grep -q "^BENCH PASS" $(BENCH_DIR)/$$test.poppy.log || failed=1; \
	done; exit $$failed

# the journal model against the kit's, on random inputs at every pin
SRAM_CHECK_DIR ?= build/sram_check
.PHONY: journal-sram-check
journal-sram-check:
	mkdir -p $(SRAM_CHECK_DIR)
	sed 's/^module RM_IHPSG13_1P_512x64_c2_bm_bist/module rbc_journal_sram_own/' tb/rbc_journal_sram.sv > $(SRAM_CHECK_DIR)/own.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --Mdir $(SRAM_CHECK_DIR)/obj \
		--top-module journal_sram_compare $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_CHECK_DIR)/own.sv tests/cases/journal_sram_compare.sv \
		> $(SRAM_CHECK_DIR)/build.log 2>&1 || { grep -m 10 %Error $(SRAM_CHECK_DIR)/build.log; exit 1; }
	$(SRAM_CHECK_DIR)/obj/Vjournal_sram_compare | tee $(SRAM_CHECK_DIR)/run.log | grep -v '^- '
	grep -q "^PASS" $(SRAM_CHECK_DIR)/run.log
