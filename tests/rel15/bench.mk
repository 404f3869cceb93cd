# release 1.5 testbench: tb/release-1.5 and the locked bench on rtl/release-1.5, their fault patches
REL15_BENCH_DIR ?= build/rel15_bench
REL15_JSON ?= design_130.json
REL15_RELEASE_DIR ?= $(REL15_BENCH_DIR)/release
REL15_COMPLETE_DIR ?= $(REL15_BENCH_DIR)/complete
REL15_COMPLETE_RTL ?= rtl/release-1.5
REL15_THREADS ?= 4
REL15_JOBS ?= 5
REL15_TIMEOUT ?= 1800
REL15_SEED ?= 1
REL15_PERIODS ?= 7.692 8.695
REL15_FLASH_PERIODS ?= 7.3 8.0
REL15_COMPLETE_PERIODS ?= 7.3 7.692 7.8 8.0 8.3 8.695
REL15_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_130.json"))["files"]))')
REL15_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design_130.json"))["bench"]["plusargs"]))')
# the locked bench knows only the twelve tests of release 1.4
REL15_LOCKED_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design_1v4.json"))["bench"]["plusargs"]))')
export REL15_JOBS REL15_TIMEOUT REL15_SEED

# fault patch on rtl/release-1.5; the last is the grade's own
REL15_FAULTS ?= \
	rel15_fetch_not_gated \
	rel15_stale_fault_reaches_recovery \
	rel15_mapped_fetch_not_skipped \
	rel15_gate_enable_missing \
	rel15_mapped_stage_not_skipped \
	rel15_records_limit_no_map \
	rel15_map_full_not_flagged \
	rel15_suspect_kept_on_clean_read \
	rel15_map_write_cannot_free \
	rel15_second_replay_not_rewound \
	rel15_dram_offer_one_cycle \
	rel15_named_header_error_masked \
	rel15_rewind_before_first_header \
	rel15_cut_replay_count_restarts \
	rel15_short_extent_fetch_late
REL15_ADDED_FAULT ?= rel15_second_replay_not_rewound

# The C++ compile of a fault copy repeats most of the last one, so a compiler cache is taken when
# the machine has one. Its folder stays inside the build folder.
REL15_CACHE = OBJCACHE=$(shell command -v ccache) CCACHE_DIR=$(abspath $(REL15_BENCH_DIR))/ccache

# a copy of the grade's design file with other bench and RTL folders: $(1) bench folder, $(2) RTL folder
define rel15_json
python3 -c 'import json, sys; text = open("design_130.json").read(); \
	text = text.replace("tb/release-1.5/", sys.argv[1] + "/").replace("rtl/release-1.5/", sys.argv[2] + "/"); \
	json.dump(json.loads(text), sys.stdout, indent=2)' $(1) $(2)
endef

# $(1) folder, $(2) design file, $(3) bench folder; the build rule of the bench target
define rel15_build
$(REL15_CACHE) $(MAKE) --no-print-directory $(1)/obj/Vafyon_rbc_tb BENCH_JSON=$(2) BENCH_DIR=$(1) \
	JOURNAL_SRAM_MODEL=$(3)/rbc_journal_sram.sv THREADS=$(REL15_THREADS)
endef

REL15_RUNS = $(foreach period,$(REL15_PERIODS),$(addsuffix @$(period),$(REL15_TESTS))) \
	$(addprefix flash_fault@,$(REL15_FLASH_PERIODS))

.PHONY: rel15-bench rel15-bench-complete rel15-bench-faults rel15-bench-bad rel15-rounds

rel15-bench:
	@$(call rel15_build,$(REL15_RELEASE_DIR),$(REL15_JSON),tb/release-1.5) > /dev/null
	tests/rel15/bench_runs.sh pass $(REL15_RELEASE_DIR)/obj/Vafyon_rbc_tb $(REL15_RELEASE_DIR)/logs $(REL15_RUNS)

# a record of the locked bench at six core periods, on the 1.5 RTL or on REL15_COMPLETE_RTL: fails only
# on a run without a verdict
rel15-bench-complete:
	mkdir -p $(REL15_COMPLETE_DIR)
	$(call rel15_json,tb/complete,$(REL15_COMPLETE_RTL)) > $(REL15_COMPLETE_DIR)/design.json.new
	cmp -s $(REL15_COMPLETE_DIR)/design.json.new $(REL15_COMPLETE_DIR)/design.json || \
		mv $(REL15_COMPLETE_DIR)/design.json.new $(REL15_COMPLETE_DIR)/design.json
	@$(call rel15_build,$(REL15_COMPLETE_DIR),$(REL15_COMPLETE_DIR)/design.json,tb/complete) > /dev/null
	tests/rel15/bench_runs.sh record $(REL15_COMPLETE_DIR)/obj/Vafyon_rbc_tb $(REL15_COMPLETE_DIR)/logs \
		$(addprefix flash_fault@,$(REL15_COMPLETE_PERIODS))

# Each patch on a copy of rtl/release-1.5, under both benches: tb/release-1.5 at the grade's 7.692 ns
# and the locked bench at 8.695 ns, where its flash_fault passes. Every patch must make a run of
# tb/release-1.5 fail. A patch that does not apply or a build that fails counts as missed.
rel15-bench-faults:
	@failed=0; for fault in $(REL15_FAULTS); do \
		dir=$(REL15_BENCH_DIR)/faults/$$fault; \
		rm -rf $$dir; mkdir -p $$dir/rtl; \
		cp $(REL15_RTL) $$dir/rtl/; \
		if ! patch -s -d $$dir/rtl -p3 < tests/cases/faults/$$fault.patch; then \
			echo "$$fault: patch does not apply"; failed=1; continue; fi; \
		for bench in release-1.5 complete; do \
			[ $$bench = complete ] && period=8.695 || period=7.692; \
			$(call rel15_json,tb/$$bench,$$dir/rtl) > $$dir/$$bench.json; \
			if ! $(call rel15_build,$$dir/$$bench,$$dir/$$bench.json,tb/$$bench) > $$dir/$$bench.make.log 2>&1; then \
				echo "$$fault $$bench: build failed"; tail -5 $$dir/$$bench.make.log; failed=1; continue; fi; \
			[ $$bench = complete ] && tests="$(REL15_LOCKED_TESTS)" || tests="$(REL15_TESTS)"; \
			runs=$$(for test in $$tests; do echo $$test@$$period; done); \
			tests/rel15/bench_runs.sh catch $$dir/$$bench/obj/Vafyon_rbc_tb $$dir/$$bench/logs $$runs > $$dir/$$bench.runs.txt; \
			status=$$?; \
			caught=$$(grep -c "BENCH FAIL\|no verdict" $$dir/$$bench.runs.txt); \
			first=$$(grep -m 1 "BENCH FAIL\|no verdict" $$dir/$$bench.runs.txt | cut -c1-140); \
			if [ $$status = 0 ]; then \
				printf '%-36s %-12s caught by %s runs of %s: %s\n' $$fault tb/$$bench $$caught $$(echo $$runs | wc -w) "$$first"; \
			else \
				printf '%-36s %-12s MISSED\n' $$fault tb/$$bench; \
				[ $$bench = release-1.5 ] && failed=1; \
			fi; \
		done; \
	done; exit $$failed

# rel15-bench on the RTL with the added fault must fail
REL15_BAD_DIR = $(REL15_BENCH_DIR)/bad
rel15-bench-bad:
	rm -rf $(REL15_BAD_DIR); mkdir -p $(REL15_BAD_DIR)/rtl
	cp $(REL15_RTL) $(REL15_BAD_DIR)/rtl/
	patch -s -d $(REL15_BAD_DIR)/rtl -p3 < tests/cases/faults/$(REL15_ADDED_FAULT).patch
	$(call rel15_json,tb/release-1.5,$(REL15_BAD_DIR)/rtl) > $(REL15_BAD_DIR)/design.json
	! $(MAKE) --no-print-directory rel15-bench REL15_JSON=$(REL15_BAD_DIR)/design.json \
		REL15_RELEASE_DIR=$(REL15_BAD_DIR)/release > $(REL15_BAD_DIR)/rel15_bench.log 2>&1
	grep "BENCH FAIL\|no verdict" $(REL15_BAD_DIR)/rel15_bench.log
	@echo "rel15-bench failed on $(REL15_ADDED_FAULT), as it must"

# the rounds of tests/rounds on the grade's RTL, at both core periods
rel15-rounds:
	$(REL15_CACHE) $(MAKE) --no-print-directory rounds ROUNDS_JSON=$(REL15_JSON) ROUNDS_DIR=$(REL15_BENCH_DIR)/rounds \
		ROUNDS_THREADS=$(REL15_THREADS)
