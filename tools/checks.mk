# the project's own checks beside sign-off: the simulator is poppy and the layout tool laypnr
CHECKS_DIR = build/checks
CHECK_THREADS = 4
CHECK_TIMEOUT = 1800
CHECK_LIMITS ?= scripts/limits.tcl
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -exit

FINAL_DB ?= $(FLOW_DIR)/7_eco.odb
XCHECK_NETLIST ?= $(CHECKS_DIR)/final.v
CHAIN_REPORT ?= $(FLOW_DIR)/3_place_chains.rpt
CLOCK_DB ?= $(FINAL_DB)
HOLD_DB ?= $(FINAL_DB)
UTILIZATION_DB ?= $(FLOW_DIR)/3_place.odb
CHECK_SPEF ?=

export PDK_ROOT FLOW_HOME CHECK_SPEF

.PHONY: checks checks-bad xcheck xcheck-netlist scan-shift clock-report hold-report hold-record correlation utilization \
	xcheck-bad scan-shift-bad clock-report-bad hold-report-bad utilization-bad fault-no-lockup scan-shift-netlist \
	secded secded-bad

checks: xcheck xcheck-netlist scan-shift clock-report hold-report utilization secded

# pnr_check NAME RUN SCRIPT SETTINGS: one Tcl check in the layout tool, with its figures and
# verdict shown; a run that prints no PASS line fails
pnr_check = { mkdir -p $(CHECKS_DIR)/$(1) && \
	CHECK_LIMITS=$(CHECK_LIMITS) CHECK_OUT=$(CHECKS_DIR)/$(1) $(4) timeout $(CHECK_TIMEOUT) \
	$(CHECK_PNR) $(3) > $(CHECKS_DIR)/$(1)/$(2).log 2>&1; code=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|Error)' $(CHECKS_DIR)/$(1)/$(2).log; \
	{ [ $$code -eq 0 ] && grep -q '^PASS' $(CHECKS_DIR)/$(1)/$(2).log; } || \
	{ echo "FAIL $(1) $(2): exit $$code, see $(CHECKS_DIR)/$(1)/$(2).log"; false; }; }

# check_netlist NETLIST DATABASE SCRIPT: a netlist written by the layout tool
check_netlist = mkdir -p $(dir $(1)) && CHECK_LIMITS=$(CHECK_LIMITS) CHECK_DB=$(2) CHECK_NETLIST=$(1) \
	timeout $(CHECK_TIMEOUT) $(CHECK_PNR) $(3) > $(1).log 2>&1 || { tail -n 5 $(1).log; false; }

xcheck:
	SIM="$(CHECK_SIM) --top xcheck_tb -f" scripts/xcheck --out $(CHECKS_DIR)/xcheck

xcheck-netlist: $(XCHECK_NETLIST)
	SIM="$(CHECK_SIM) --top xcheck_tb -f" scripts/xcheck --netlist $< --out $(CHECKS_DIR)/xcheck

# the four SEC-DED codecs as units, against the reference codewords
secded:
	SIM="$(CHECK_SIM) --top secded_tb -f" scripts/secded_check --out $(CHECKS_DIR)/secded

$(CHECKS_DIR)/final.v: $(FINAL_DB)
	$(call check_netlist,$@,$<,scripts/write_netlist.tcl)

scan-shift: $(CHECKS_DIR)/final.v
	$(MAKE) scan-shift-netlist

# the netlist as it stands, written from the final database only where it is missing, with no
# rule behind it, for sign-off's fault runs in a copy of the build
scan-shift-netlist:
	[ -f $(CHECKS_DIR)/final.v ] || { $(call check_netlist,$(CHECKS_DIR)/final.v,$(FINAL_DB),scripts/write_netlist.tcl); }
	SIM="$(CHECK_SIM) --top scan_shift_tb -f" scripts/scan_shift --netlist $(CHECKS_DIR)/final.v --chains $(CHAIN_REPORT) \
		--out $(CHECKS_DIR)/scan_shift

clock-report:
	@status=0; for corner in slow typ fast; do \
		$(call pnr_check,clock,$$corner,scripts/clock_report.tcl,CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner CHECK_MODE=func) || status=1; \
	done; exit $$status

hold-report:
	@status=0; for mode in func shift; do \
		$(call pnr_check,hold,$$mode,scripts/hold_report.tcl,CHECK_DB=$(HOLD_DB) CHECK_CORNER=typ CHECK_MODE=$$mode) || status=1; \
	done; exit $$status

# the hold-closure record: worst hold by mode, corner and path class, and the hold-fix cells
hold-record:
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
		$(call pnr_check,hold_record,$${mode}_$$corner,scripts/hold_record.tcl,CHECK_DB=$(HOLD_DB) CHECK_CORNER=$$corner CHECK_MODE=$$mode) || status=1; \
	done; done; \
	grep -h -E '^(RECORD|FIX)' $(CHECKS_DIR)/hold_record/*.log > $(CHECKS_DIR)/hold_record/record.txt; \
	cat $(CHECKS_DIR)/hold_record/record.txt; exit $$status

# the flow's extraction against sign-off's parasitics of the same layout, for the ECO's hold floor
CORRELATE_DIR ?= $(SIGNOFF_DIR)/parasitics
CORRELATE_NEAR ?= 1e9
correlation:
	@mkdir -p $(CHECKS_DIR)/correlation; for mode in func shift; do for corner in slow typ fast; do \
		suffix=$$(grep "corner_suffix($$corner)" flow/settings.tcl | awk '{print $$3}'); \
		CHECK_LIMITS=$(CHECK_LIMITS) CHECK_OUT=$(CHECKS_DIR)/correlation CHECK_DB=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
		CHECK_SPEF=$(FLOW_DIR)/7_eco_$$corner.spef CORRELATE_SPEF=$(CORRELATE_DIR)/$$suffix.spef CORRELATE_NEAR=$(CORRELATE_NEAR) \
		timeout $(CHECK_TIMEOUT) $(CHECK_PNR) scripts/correlate_extraction.tcl > $(CHECKS_DIR)/correlation/$${mode}_$$corner.log 2>&1 || \
		{ tail -5 $(CHECKS_DIR)/correlation/$${mode}_$$corner.log; exit 1; }; \
		grep -h '^CORRELATION' $(CHECKS_DIR)/correlation/$${mode}_$$corner.log; \
	done; done

utilization:
	@$(call pnr_check,utilization,placed,scripts/utilization.tcl,CHECK_DB=$(UTILIZATION_DB))

# each check must fail on its bad input, and for the stated reason
checks-bad: xcheck-bad scan-shift-bad clock-report-bad hold-report-bad utilization-bad secded-bad

# expect_fail NAME PATTERN COMMAND
expect_fail = { mkdir -p $(CHECKS_DIR)/bad && $(3) > $(CHECKS_DIR)/bad/$(1).out 2>&1; result=$$?; \
	cat $(CHECKS_DIR)/bad/$(1).out; \
	if [ $$result -ne 0 ] && grep -Eq '$(2)' $(CHECKS_DIR)/bad/$(1).out; then echo "$(1) failed on its bad input, as it must"; \
	else echo "$(1) did not fail as it must on its bad input"; false; fi; }

# the 1.5 RTL's synchronizer takes a stage count, so its releases name their own bad input
XCHECK_BAD_SYNC ?= tests/cases/xcheck_no_reset/rbc_reset_sync.v
xcheck-bad:
	@$(call expect_fail,xcheck,^FAIL xcheck rtl: unknown control outputs,\
		SIM="$(CHECK_SIM) --top xcheck_tb -f" scripts/xcheck --replace $(XCHECK_BAD_SYNC) \
		--out $(CHECKS_DIR)/bad/xcheck)

secded-bad:
	@$(call expect_fail,secded,^FAIL secded: dec64 single [0-9]+ of,\
		SIM="$(CHECK_SIM) --top secded_tb -f" scripts/secded_check --replace tests/cases/secded_bad/rbc_secded64_dec.v \
		--out $(CHECKS_DIR)/bad/secded)

$(CHECKS_DIR)/bad/cut.v: $(FINAL_DB) tests/cases/scan_cut_link.tcl
	$(call check_netlist,$@,$<,tests/cases/scan_cut_link.tcl)

# a deliberate fault for sign-off: the netlist that scan-shift reads loses one lock-up latch
fault-no-lockup:
	$(call check_netlist,$(CHECKS_DIR)/final.v,$(FINAL_DB),tests/cases/scan_drop_lockup.tcl)

scan-shift-bad: $(CHECKS_DIR)/bad/cut.v
	@$(call expect_fail,scan_shift,^FAIL scan_shift: chain [0-7] arrives after,\
		SIM="$(CHECK_SIM) --top scan_shift_tb -f" scripts/scan_shift --netlist $< --chains $(CHAIN_REPORT) \
		--out $(CHECKS_DIR)/bad/scan_shift)

clock-report-bad:
	@$(call expect_fail,clock_report,^FAIL clock_report typ: .*_skew_typ,\
		$(call pnr_check,bad,clock,scripts/clock_report.tcl,CHECK_DB=$(CLOCK_DB) CHECK_CORNER=typ CHECK_MODE=func \
		CHECK_LIMITS=tests/cases/limits_tight_skew.tcl))

hold-report-bad:
	@$(call expect_fail,hold_report,^FAIL hold_report func: hold-fix share,\
		$(call pnr_check,bad,hold,scripts/hold_report.tcl,CHECK_DB=$(HOLD_DB) CHECK_CORNER=typ CHECK_MODE=func \
		CHECK_LIMITS=tests/cases/limits_tight_hold_fix.tcl))

utilization-bad:
	@$(call expect_fail,utilization,^FAIL utilization: the flow starts at 0.52,\
		$(call pnr_check,bad,utilization,scripts/utilization.tcl,CHECK_DB=$(UTILIZATION_DB) \
		CHECK_LIMITS=tests/cases/limits_start_60.tcl))
