# release 1.5 review: the third synchronizer stage at the ports, in the bench with monitors bound in,
# on the link FIFO alone and on the grade's layout
REVIEW15_DIR ?= build/review15
REVIEW15_CASES = tests/cases/review15
REVIEW15_PERIODS ?= 7.692 8.695
REVIEW15_THREADS ?= 4
REVIEW15_NETLIST ?= $(R15_DIR)/flow/7_eco.v
REVIEW15_DB ?= $(R15_DIR)/flow/7_eco.odb
REVIEW15_MONITORS = $(addprefix $(REVIEW15_CASES)/,reset_window_monitor.sv register_round_trip_probe.sv retx_rewind_monitor.sv)
REVIEW15_RUNS = $(foreach period,$(REVIEW15_PERIODS),$(addsuffix @$(period),$(REL15_TESTS)))

.PHONY: review15-bench review15-bench-bad review15-retx-replace review15-chains review15-fifo review15-fifo-bad review15-scan review15-scan-bad \
	review15-sync-timing review15-sync-timing-bad review15-crossings review15-crossings-stages review15-scan-shift review15-retx review15-retx-bad

# $(1) variant folder, $(2) RTL folder: the grade's bench with the monitors, built in the variant folder
define review15_build
mkdir -p $(REVIEW15_DIR)/$(1)
python3 -c 'import json, sys; design = json.load(open("design_130.json")); \
	design["files"] = [f.replace("rtl/release-1.5/", sys.argv[1] + "/") for f in design["files"]]; \
	design["bench"]["files"] += sys.argv[2:]; json.dump(design, sys.stdout, indent=2)' \
	$(2) $(REVIEW15_MONITORS) > $(REVIEW15_DIR)/$(1)/design.json.new
cmp -s $(REVIEW15_DIR)/$(1)/design.json.new $(REVIEW15_DIR)/$(1)/design.json || \
	mv $(REVIEW15_DIR)/$(1)/design.json.new $(REVIEW15_DIR)/$(1)/design.json
$(MAKE) --no-print-directory $(REVIEW15_DIR)/$(1)/obj/Vafyon_rbc_tb BENCH_JSON=$(REVIEW15_DIR)/$(1)/design.json \
	BENCH_DIR=$(REVIEW15_DIR)/$(1) JOURNAL_SRAM_MODEL=tb/release-1.5/rbc_journal_sram.sv THREADS=$(REVIEW15_THREADS)
endef

review15-bench:
	@$(call review15_build,bench,rtl/release-1.5)
	$(REVIEW15_CASES)/run_review.sh pass $(REVIEW15_DIR)/bench/obj/Vafyon_rbc_tb $(REVIEW15_DIR)/bench/logs $(REVIEW15_RUNS)

# each monitor on an RTL copy with a fault that only it is there to see
review15-bench-bad:
	rm -rf $(REVIEW15_DIR)/bad_rtl; mkdir -p $(REVIEW15_DIR)/bad_rtl
	for fault in reset request retx; do cp -r rtl/release-1.5 $(REVIEW15_DIR)/bad_rtl/$$fault; done
	sed -i -f $(REVIEW15_CASES)/link_side_ignores_core_reset.sed $(REVIEW15_DIR)/bad_rtl/reset/afyon_rbc.v
	patch -s -d $(REVIEW15_DIR)/bad_rtl/request -p3 < tests/cases/faults/rel15_request_sync_two_stages.patch
	sed -i -f $(REVIEW15_CASES)/retx_held_request_kept.sed $(REVIEW15_DIR)/bad_rtl/retx/rbc_ingress.v
	for fault in reset request retx; do \
		if diff -rq rtl/release-1.5 $(REVIEW15_DIR)/bad_rtl/$$fault > /dev/null; then echo "$$fault: the copy is unchanged"; exit 2; fi; \
	done
	@$(call review15_build,bad_reset,$(REVIEW15_DIR)/bad_rtl/reset)
	@$(call review15_build,bad_request,$(REVIEW15_DIR)/bad_rtl/request)
	@$(call review15_build,bad_retx,$(REVIEW15_DIR)/bad_rtl/retx)
	$(REVIEW15_CASES)/run_review.sh MONITOR $(REVIEW15_DIR)/bad_reset/obj/Vafyon_rbc_tb $(REVIEW15_DIR)/bad_reset/logs \
		reset_core@7.692 reset_core@8.695
	$(REVIEW15_CASES)/run_review.sh PROBE $(REVIEW15_DIR)/bad_request/obj/Vafyon_rbc_tb $(REVIEW15_DIR)/bad_request/logs \
		regs@7.692 reset_reg@7.692
	$(REVIEW15_CASES)/run_review.sh RETX $(REVIEW15_DIR)/bad_retx/obj/Vafyon_rbc_tb $(REVIEW15_DIR)/bad_retx/logs \
		dram_fault@7.692 dram_fault@8.695

# A request that the core holds while its toggle is in flight must replace an older waiting one. This
# record shows whether any run meets that: the RTL copy keeps the older number, and the record fails
# only on a run without a verdict.
review15-retx-replace:
	rm -rf $(REVIEW15_DIR)/replace_rtl; cp -r rtl/release-1.5 $(REVIEW15_DIR)/replace_rtl
	sed -i -f $(REVIEW15_CASES)/retx_newer_request_dropped.sed $(REVIEW15_DIR)/replace_rtl/rbc_ingress.v
	if diff -q rtl/release-1.5/rbc_ingress.v $(REVIEW15_DIR)/replace_rtl/rbc_ingress.v > /dev/null; then exit 2; fi
	@$(call review15_build,replace,$(REVIEW15_DIR)/replace_rtl)
	$(REVIEW15_CASES)/run_review.sh pass $(REVIEW15_DIR)/replace/obj/Vafyon_rbc_tb $(REVIEW15_DIR)/replace/logs \
		$(REVIEW15_RUNS) > $(REVIEW15_DIR)/replace/runs.txt; status=$$?; \
		grep -h "^RETX [0-9]" $(REVIEW15_DIR)/replace/logs/*.log | sort | uniq -c; tail -1 $(REVIEW15_DIR)/replace/runs.txt; \
		! grep -q "no verdict\|missing" $(REVIEW15_DIR)/replace/runs.txt

# the link FIFO alone, written at every clk_in edge and read at every clk_core edge that shows a word;
# $(1) entries, $(2) stages. The grade's FIFO must never drop wr_ready, and depth 16 with two stages
# (release 1.4) and depth 8 with three are records beside it
define review15_fifo_build
mkdir -p $(REVIEW15_DIR)/fifo
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(REVIEW15_THREADS) \
	+define+DEPTH_LOG2=$(shell python3 -c 'import math; print(int(math.log2($(1))))') +define+SYNC_STAGES=$(2) \
	--Mdir $(REVIEW15_DIR)/fifo/obj_$(1)_$(2) --top-module fifo_round_trip rtl/release-1.5/rbc_sync.v \
	rtl/release-1.5/rbc_async_fifo.v $(REVIEW15_CASES)/fifo_round_trip.sv > $(REVIEW15_DIR)/fifo/build_$(1)_$(2).log 2>&1 || \
	{ grep -m 5 %Error $(REVIEW15_DIR)/fifo/build_$(1)_$(2).log; exit 2; }
endef

review15-fifo:
	@$(call review15_fifo_build,16,3)
	@$(call review15_fifo_build,16,2)
	@$(call review15_fifo_build,8,3)
	@status=0; for build in 16_3 16_2 8_3; do for period in $(REVIEW15_PERIODS); do for phase in 0.0 3.3 6.6; do \
		log=$(REVIEW15_DIR)/fifo/run_$${build}_$${period}_$$phase.log; \
		$(REVIEW15_DIR)/fifo/obj_$$build/Vfifo_round_trip +core_period=$$period +phase=$$phase > $$log 2>&1; \
		verdict=$$(grep -h "^\(PASS\|FAIL\) fifo_round_trip" $$log); \
		echo "$$(grep -h '^depth' $$log | sed 's/2000 words written, 2000 read, //') $${verdict:-no verdict}"; \
		[ $$build != 16_3 ] || [ "$$verdict" = "PASS fifo_round_trip" ] || status=1; \
	done; done; done; exit $$status

review15-fifo-bad:
	@$(call review15_fifo_build,4,3)
	$(REVIEW15_DIR)/fifo/obj_4_3/Vfifo_round_trip +core_period=7.692 > $(REVIEW15_DIR)/fifo/bad.log 2>&1; true
	grep -h "^depth" $(REVIEW15_DIR)/fifo/bad.log
	grep -q "^FAIL fifo_round_trip" $(REVIEW15_DIR)/fifo/bad.log
	@echo "the FIFO run failed at a depth of 4, as it must"

# stage counts by receiving clock and the stages of each synchronizer in order on one scan chain
review15-scan:
	mkdir -p $(REVIEW15_DIR)/scan
	python3 $(REVIEW15_CASES)/scan_sync_order.py $(REVIEW15_NETLIST) > $(REVIEW15_DIR)/scan/order.txt; status=$$?; \
		tail -2 $(REVIEW15_DIR)/scan/order.txt; exit $$status

review15-scan-bad:
	mkdir -p $(REVIEW15_DIR)/scan
	@for bad in scan_sync_skipped sync_third_stage_renamed; do \
		sed -f $(REVIEW15_CASES)/$$bad.sed $(REVIEW15_NETLIST) > $(REVIEW15_DIR)/scan/$$bad.v; \
		python3 $(REVIEW15_CASES)/scan_sync_order.py $(REVIEW15_DIR)/scan/$$bad.v > $(REVIEW15_DIR)/scan/$$bad.txt; \
		status=$$?; grep "^FAIL" $(REVIEW15_DIR)/scan/$$bad.txt | head -3; \
		[ $$status = 1 ] || { echo "the scan order check gave exit $$status on $$bad"; exit 1; }; \
		echo "the scan order check failed on $$bad, as it must"; \
	done

# Setup and hold of every stage-to-stage path, at the functional and the scan input, with the ECO
# stage's extraction: hold at the fast corner in both modes, setup at the slow corner in both modes.
# 27 second and 21 third stages make 48 paths.
REVIEW15_SYNC_RUNS ?= func:fast:min shift:fast:min func:slow:max shift:slow:max
review15-sync-timing review15-sync-timing-bad: CHECKS_DIR = $(REVIEW15_DIR)
review15-sync-timing:
	@status=0; for run in $(REVIEW15_SYNC_RUNS); do \
		mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
		$(call pnr_check,sync_timing,$${mode}_$${corner}_$$delay,$(REVIEW15_CASES)/sync_stage_timing.tcl,AFYON_RBC_GRADE=130 \
			SYNC_DELAY=$$delay SYNC_STAGE_PATHS=48 CHECK_DB=$(REVIEW15_DB) CHECK_CORNER=$$corner \
			CHECK_MODE=$$mode CHECK_SPEF=$(basename $(REVIEW15_DB))_$$corner.spef) > $(REVIEW15_DIR)/sync_timing_$$run.txt || status=1; \
		grep "^PASS\|^FAIL" $(REVIEW15_DIR)/sync_timing_$$run.txt | head -3; \
		sort -t: -k2 -n $(REVIEW15_DIR)/sync_timing_$$run.txt | grep "^FIGURE" | head -1; \
	done; exit $$status

review15-sync-timing-bad:
	$(call pnr_check,sync_timing,bad,$(REVIEW15_CASES)/sync_stage_timing.tcl,AFYON_RBC_GRADE=130 \
		CHECK_LIMITS=$(REVIEW15_CASES)/limits_hold_one_ns.tcl SYNC_DELAY=min SYNC_STAGE_PATHS=48 CHECK_DB=$(REVIEW15_DB) \
		CHECK_CORNER=fast CHECK_MODE=func CHECK_SPEF=$(basename $(REVIEW15_DB))_fast.spef) > $(REVIEW15_DIR)/sync_timing_bad.txt; \
		status=$$?; grep "^FAIL" $(REVIEW15_DIR)/sync_timing_bad.txt | tail -1; \
		[ $$status != 0 ] && grep -q "^FAIL sync_stage_timing: hold" $(REVIEW15_DIR)/sync_timing_bad.txt
	@echo "the stage timing check failed on a hold limit of 1 ns, as it must"

# the sign-off command's crossing check on the grade's layout, in a folder of the review's own
review15-crossings:
	rm -rf $(REVIEW15_DIR)/signoff_crossings
	signoff run signoff/afyon_rbc_130.toml --only crossings -j 4 --out $(REVIEW15_DIR)/signoff_crossings \
		> $(REVIEW15_DIR)/signoff_crossings.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(REVIEW15_DIR)/signoff_crossings.log; exit $$status

# the stages of each chain beside each other on the grade's layout, and the same check on the
# project's bad input, a third stage moved to (100, 100) um
review15-chains:
	mkdir -p $(REVIEW15_DIR)/chains
	python3 scripts/sync_chains.py $(basename $(REVIEW15_DB)).def > $(REVIEW15_DIR)/chains/chains.txt; status=$$?; \
		tail -2 $(REVIEW15_DIR)/chains/chains.txt; [ $$status = 0 ]
	sed -f tests/cases/sync_stage_moved.sed $(basename $(REVIEW15_DB)).def > $(REVIEW15_DIR)/chains/moved.def
	python3 scripts/sync_chains.py $(REVIEW15_DIR)/chains/moved.def > $(REVIEW15_DIR)/chains/moved.txt; status=$$?; \
		grep "^FAIL" $(REVIEW15_DIR)/chains/moved.txt; [ $$status = 1 ]
	@echo "the chain check failed on a moved third stage, as it must"

# The same check with every synchronizer into clk_core and clk_in held to three stages, on the
# grade's layout and on its DEF with the register request synchronizer cut back to two stages,
# where it must fail. The grade's own entries carry the stage counts, and so do the added ones.
review15-crossings-stages:
	mkdir -p $(REVIEW15_DIR)/two_stage/flow
	python3 $(REVIEW15_CASES)/def_request_sync_two_stages.py $(R15_DIR)/flow/7_eco.def $(REVIEW15_DIR)/two_stage/flow/7_eco.def
	cat signoff/afyon_rbc_130.toml $(REVIEW15_CASES)/crossings_three_stages.toml > $(REVIEW15_DIR)/afyon_rbc_130_stages.toml
	@status=0; for config in signoff/afyon_rbc_130.toml:project $(REVIEW15_DIR)/afyon_rbc_130_stages.toml:stages; do \
		for layout in $(R15_DIR):grade $(REVIEW15_DIR)/two_stage:two_stage; do \
			out=$(REVIEW15_DIR)/signoff_$${config#*:}_$${layout#*:}; rm -rf $$out; \
			signoff run $${config%%:*} --only crossings -j 4 -D r15_dir=$${layout%%:*} --out $$out > $$out.log 2>&1; \
			code=$$?; verdict=$$(grep -E '^(PASS|FAIL|ERROR) ' $$out.log | head -1); \
			echo "$${config#*:} entries, $${layout#*:} layout: exit $$code, $${verdict:-no verdict}"; \
			case $${config#*:}/$${layout#*:}/$$code in \
				project/grade/0|project/two_stage/1|stages/grade/0|stages/two_stage/1) ;; \
				*) status=1 ;; \
			esac; \
		done; \
	done; exit $$status

# the scan shift simulation of the grade's netlist, with the chains of its placement
review15-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(R15_CHECK_VARS) CHECKS_DIR=$(REVIEW15_DIR)/checks

# The ingress alone: a sequence error asks for a retransmission, and a DRAM fault's rewind follows it
# 0 to 24 core cycles later, while the request is pending, while its toggle is in flight and while
# the link holds it. The rewind's number must reach in_retx_seq and nothing may follow it. $(1) RTL
# folder, $(2) object folder
REVIEW15_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
define review15_retx_build
mkdir -p $(2); \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	-DFUNCTIONAL -DUNIT_DELAY= -j $(REVIEW15_THREADS) --Mdir $(2) --top-module retx_replace_tb \
	$(REVIEW15_CELLS)/sg13g2_udp.v $(REVIEW15_CELLS)/sg13g2_stdcell.v \
	$(addprefix $(1)/,rbc_sync.v rbc_async_fifo.v rbc_clock_gate.v rbc_ingress.v) $(REVIEW15_CASES)/retx_replace_tb.sv \
	> $(2)/../build.log 2>&1 || { grep -m 5 %Error $(2)/../build.log; exit 2; }
endef

# $(1) object folder, $(2) log folder; the verdict of every run of one build
define review15_retx_runs
mkdir -p $(2); for period in $(REVIEW15_PERIODS); do for take in 0 1; do \
	$(1)/Vretx_replace_tb +core_period=$$period +take=$$take > $(2)/run_$${period}_$$take.log 2>&1; \
	grep -h "^core period\|^FAIL" $(2)/run_$${period}_$$take.log | head -3; \
	grep -h "^PASS retx_replace\|^FAIL retx_replace:" $(2)/run_$${period}_$$take.log || echo "no verdict"; \
done; done
endef

review15-retx:
	@$(call review15_retx_build,rtl/release-1.5,$(REVIEW15_DIR)/retx/obj)
	@$(call review15_retx_runs,$(REVIEW15_DIR)/retx/obj,$(REVIEW15_DIR)/retx/logs) > $(REVIEW15_DIR)/retx/runs.txt
	@cat $(REVIEW15_DIR)/retx/runs.txt
	@[ $$(grep -c "^PASS retx_replace" $(REVIEW15_DIR)/retx/runs.txt) = 4 ]

review15-retx-bad:
	@for fault in retx_newer_request_dropped retx_held_request_kept; do \
		rm -rf $(REVIEW15_DIR)/retx_$$fault; mkdir -p $(REVIEW15_DIR)/retx_$$fault; \
		cp -r rtl/release-1.5 $(REVIEW15_DIR)/retx_$$fault/rtl; \
		sed -i -f $(REVIEW15_CASES)/$$fault.sed $(REVIEW15_DIR)/retx_$$fault/rtl/rbc_ingress.v; \
		if diff -q rtl/release-1.5/rbc_ingress.v $(REVIEW15_DIR)/retx_$$fault/rtl/rbc_ingress.v > /dev/null; then exit 2; fi; \
		$(call review15_retx_build,$(REVIEW15_DIR)/retx_$$fault/rtl,$(REVIEW15_DIR)/retx_$$fault/obj); \
		$(call review15_retx_runs,$(REVIEW15_DIR)/retx_$$fault/obj,$(REVIEW15_DIR)/retx_$$fault/logs) \
			> $(REVIEW15_DIR)/retx_$$fault/runs.txt; \
		grep -m 2 "^FAIL retx_replace offset" $(REVIEW15_DIR)/retx_$$fault/runs.txt; \
		! grep -q "no verdict" $(REVIEW15_DIR)/retx_$$fault/runs.txt || exit 1; \
		grep -q "^FAIL retx_replace:" $(REVIEW15_DIR)/retx_$$fault/runs.txt || { echo "$$fault: no run failed"; exit 1; }; \
		echo "the retransmission run failed on $$fault, as it must"; \
	done
