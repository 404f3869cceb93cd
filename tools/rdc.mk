# reset-domain crossings: gatesyn reads the RTL of a design file into a flat word-level netlist,
# and scripts/rdc_check.py lists the registers read while a reset that the reader lacks asserts
RDC_DIR = build/rdc
RDC_TIES = --tie scan_mode=0
RDC_BAD_FILES = rtl/release-1.5/rbc_sync.v tests/cases/rdc/rdc_bad.v

.PHONY: rdc-1v4 rdc-1v5 rdc-bad

# rdc_netlist TOP NETLIST FILES
rdc_netlist = mkdir -p $(RDC_DIR) && $(GATESYN) tools/rdc_netlist.tcl $(1) $(2) $(3) > $(basename $(2)).log 2>&1 || \
	{ tail -20 $(basename $(2)).log; exit 1; }

# rdc_check NETLIST OPTIONS: every register pair goes to the report beside the netlist
rdc_check = python3 scripts/rdc_check.py $(1) --pairs $(2) > $(basename $(1)).rpt; status=$$?; \
	grep -v -- ' -> ' $(basename $(1)).rpt; exit $$status

# the netlist takes a second, so it is written again on every call
$(RDC_DIR)/%.json: %.json tools/rdc_netlist.tcl FORCE
	files="$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $<)"; \
		$(call rdc_netlist,$(DESIGN),$@,$$files)

# release 1.4 fails, with the crossings that release 1.5 mends
rdc-1v4: $(RDC_DIR)/design_1v4.json
	@$(call rdc_check,$<,$(RDC_TIES))

rdc-1v5: $(RDC_DIR)/design_130.json scripts/rdc_1v5.waive
	@$(call rdc_check,$<,$(RDC_TIES) --waive scripts/rdc_1v5.waive)

# the bad input must give exactly its one crossing, and its clean module alone must pass
rdc-bad:
	$(call rdc_netlist,rdc_bad,$(RDC_DIR)/rdc_bad.json,$(RDC_BAD_FILES))
	$(call rdc_netlist,rdc_clean,$(RDC_DIR)/rdc_clean.json,$(RDC_BAD_FILES))
	python3 scripts/rdc_check.py $(RDC_DIR)/rdc_bad.json --top rdc_bad --pairs > $(RDC_DIR)/rdc_bad.rpt; status=$$?; \
		cat $(RDC_DIR)/rdc_bad.rpt; [ $$status = 1 ] || { echo "the check gave exit $$status on the bad input"; exit 1; }
	[ "$$(grep -c ' -> ' $(RDC_DIR)/rdc_bad.rpt)" = 1 ] && grep -qx '    link_word -> core_word' $(RDC_DIR)/rdc_bad.rpt || \
		{ echo "the check did not report link_word -> core_word alone"; exit 1; }
	python3 scripts/rdc_check.py $(RDC_DIR)/rdc_clean.json --top rdc_clean
	@echo "the check failed on the bad crossing and passed the clean module, as it must"
