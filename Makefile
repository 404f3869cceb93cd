DESIGN ?= afyon_rbc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/afyon_rbc_flow.sdc
PIN_ORDER ?= constraints/pin_order.txt
FLOW_DIR ?= build/flow
THREADS ?= 4
FLOW_SETTINGS ?= flow/settings.tcl
VIEWS_DIR ?= build/views
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
ECO_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics

export DESIGN SDC PIN_ORDER FLOW_DIR THREADS FLOW_SETTINGS ECO_SPEF_DIR
export RTL_FILES := $(RTL_FILES)

.PHONY: synth floorplan place cts route final gds eco eco-repeat views views-commit floorplan-as-final signoff-record signoff flow-ci ci picture pin-order check-floorplan check-floorplan-bad FORCE
FORCE:

$(FLOW_DIR):
	mkdir -p $@

# A stage runs again only when the content of its inputs changes. Each stamp holds the
# hashes of the inputs and is rewritten only when they differ, so its date moves with content.
define stamp
$(FLOW_DIR)/$(1).inputs: FORCE $(2) | $(FLOW_DIR)
	@{ echo "$(DESIGN) $(SDC)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SETUP_FILES = $(FLOW_SETTINGS) flow/setup.tcl flow/reports.tcl flow/stage.tcl $(SDC_FILES)

# stage scripts; a release built again from its RTL may take its own for a stage
FLOORPLAN_SCRIPTS ?= flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS ?= flow/place.tcl
CTS_SCRIPTS ?= flow/cts.tcl
ROUTE_SCRIPTS ?= flow/route.tcl
export FLOORPLAN_SCRIPTS PLACE_SCRIPTS CTS_SCRIPTS ROUTE_SCRIPTS

$(eval $(call stamp,1_synth,$(RTL_FILES) $(SDC_FILES) flow/settings.tcl tools/synth.tcl))
$(eval $(call stamp,2_1_macros,$(FLOW_DIR)/1_synth.v $(SETUP_FILES) flow/floorplan.tcl))
$(eval $(call stamp,2_floorplan,$(FLOW_DIR)/2_1_macros.odb $(SETUP_FILES) $(PIN_ORDER) $(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp,3_place,$(FLOW_DIR)/2_floorplan.odb $(SETUP_FILES) flow/port_registers.tcl $(PLACE_SCRIPTS) flow/scan_stitch.tcl))
$(eval $(call stamp,4_cts,$(FLOW_DIR)/3_place.odb $(SETUP_FILES) $(CTS_SCRIPTS)))
$(eval $(call stamp,5_route,$(FLOW_DIR)/4_cts.odb $(SETUP_FILES) $(ROUTE_SCRIPTS)))
$(eval $(call stamp,6_final,$(FLOW_DIR)/5_route.odb $(SETUP_FILES) flow/final.tcl))
$(eval $(call stamp,7_eco,$(FLOW_DIR)/6_final.odb $(SETUP_FILES) flow/extract.tcl flow/eco.tcl flow/final.tcl))
$(eval $(call stamp,7_eco_gds,$(FLOW_DIR)/7_eco.def flow/merge_gds.py))

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb
eco: $(FLOW_DIR)/7_eco.odb
gds: $(FLOW_DIR)/7_eco.gds
views: $(VIEWS_DIR)/$(DESIGN).lef

# the kit's cell and SRAM layouts merged into the routed DEF
$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/7_eco_gds.inputs
	klayout -zz -r flow/merge_gds.py -rd def=$(FLOW_DIR)/7_eco.def -rd gds=$@ -rd top=$(DESIGN) > $(FLOW_DIR)/7_eco_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_eco_gds.log; exit 1; }

# from a clean tree to GDS with the ECO, the views, the project's own checks and then the whole
# sign-off with the release bars; the run ends on both verdicts and fails if either fails. The
# own checks run first, because one of sign-off's faults reads the netlist that they write.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --release
signoff:
	$(MAKE) eco
	$(MAKE) gds views picture
	$(MAKE) -k checks > $(FLOW_DIR)/checks.log 2>&1; echo $$? > $(FLOW_DIR)/checks.status
	start=$$(date +%s); signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) > $(FLOW_DIR)/signoff.log 2>&1; \
		echo $$? > $(FLOW_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt
	$(MAKE) hold-record correlation > $(FLOW_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(SIGNOFF_DIR) > $(FLOW_DIR)/worst_paths.rst || true
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(FLOW_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(FLOW_DIR)/checks.log
	@[ "$$(cat $(FLOW_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(FLOW_DIR)/checks.status)" = 0 ]

# the figures that sign-off compares with runs/signoff.csv, renewed after a change that moves them;
# a release run compares and never records
RECORDED_CHECKS = bench,size,placement,routing,slack,power,exceptions,constrained,sdc
signoff-record:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(SIGNOFF_DIR)_record

# as CI runs it: through global placement, with the checks that stop the run
flow-ci: place check-floorplan

# for sign-off's fault runs that need no layout: the floorplan's DEF in place of the final one
floorplan-as-final: $(FLOW_DIR)/2_floorplan.odb
	cp $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/7_eco.def

# the test command: function checks, the CI flow, equivalence, early sign-off and the own checks
ci:
	scripts/ci.sh

picture: runs/afyon_rbc_routed.png

runs/afyon_rbc_routed.png: $(FLOW_DIR)/7_eco.def flow/picture.tcl
	mkdir -p runs
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

pin-order: $(FLOW_DIR)/2_1_outline.txt
	tclsh scripts/pin_order.tcl $< > $(PIN_ORDER)

FLOORPLAN_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_SETTINGS ?= $(FLOW_SETTINGS)

check-floorplan: $(FLOORPLAN_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOW_SETTINGS=$(CHECK_SETTINGS) openroad -no_splash -exit scripts/check_floorplan.tcl

# the same check must fail on settings that put signals on TopMetal1, and on a port register
# moved away from its pin
check-floorplan-bad: $(FLOORPLAN_DEF)
	if FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOW_SETTINGS=tests/cases/settings_signals_on_topmetal1.tcl \
		openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "floorplan check passed signals on TopMetal1"; exit 1; \
	else \
		grep -A 3 "FAILED" $(FLOW_DIR)/check_floorplan_bad.log; \
	fi
	if FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOW_SETTINGS=$(CHECK_SETTINGS) FLOORPLAN_EDIT=tests/cases/port_register_moved.tcl \
		openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_far.log 2>&1; then \
		echo "floorplan check passed a port register 300 um from its pin"; exit 1; \
	else \
		grep -A 3 "FAILED" $(FLOW_DIR)/check_floorplan_far.log; \
		grep -q "um from dram_rd_data\[0\]" $(FLOW_DIR)/check_floorplan_far.log; \
	fi

# release 1.1: the RTL and testbench with the patches in eco/, as a copy in the build folder
ECO_DIR ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv)) design.json

$(ECO_DIR):
	mkdir -p $@

$(ECO_DIR)/src.inputs: FORCE $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py | $(ECO_DIR)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR)/src -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_DIR)/src > $@

.PHONY: eco-src eco-bench eco-synth eco-patch eco-layout eco-gds eco-views
eco-src: $(ECO_DIR)/design.json

eco-synth: $(ECO_DIR)/1_synth.v

# the patch on the release database, its GDS and its views
eco-patch: $(ECO_DIR)/patch_edits.tcl
eco-layout: $(ECO_DIR)/8_patch.odb
eco-gds: $(ECO_DIR)/8_patch.gds
eco-views: $(ECO_DIR)/views/$(DESIGN).lef

$(ECO_DIR)/8_patch.gds: $(ECO_DIR)/8_patch.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def=$< -rd gds=$@ -rd top=$(DESIGN) > $(ECO_DIR)/8_patch_gds.log 2>&1 || { tail -20 $(ECO_DIR)/8_patch_gds.log; exit 1; }

# the journal macro takes the model that places upsets for the bench
eco-bench: $(ECO_DIR)/design.json
	$(MAKE) bench BENCH_JSON=$(ECO_DIR)/design.json BENCH_DIR=$(ECO_DIR)/bench \
		JOURNAL_SRAM_MODEL=$(ECO_DIR)/src/tb/rbc_journal_sram.sv

# the frozen table's exceptions follow the patch: the committed list must equal a fresh one
ECO_FROZEN_LIST = signoff/afyon_rbc_eco.removed.toml
ECO_SPARE_FLOPS = spare_*_sg13g2_sdfrbpq_1_*
.PHONY: eco-checks-bad eco-frozen-list eco-frozen-check eco-lef-check eco-checks eco-picture eco-views-commit patch-repeat signoff-eco signoff-eco-record
eco-frozen-list: $(ECO_DIR)/patch.rpt
	python3 scripts/eco_frozen.py $< $(ECO_FROZEN_LIST) '$(ECO_SPARE_FLOPS)'

ECO_PATCH_REPORT ?= $(ECO_DIR)/patch.rpt
eco-frozen-check: $(ECO_PATCH_REPORT)
	python3 scripts/eco_frozen.py $< $(ECO_DIR)/removed.toml '$(ECO_SPARE_FLOPS)'
	diff $(ECO_FROZEN_LIST) $(ECO_DIR)/removed.toml || { echo "the committed exceptions differ from the patch: make eco-frozen-list"; exit 1; }

# pins and outline are frozen, so the abstract of release 1.1 must equal release 1.0's
ECO_LEF_BUILT ?= $(ECO_DIR)/views/$(DESIGN).lef
eco-lef-check: $(ECO_LEF_BUILT)
	sed 1d views/$(DESIGN).lef > $(ECO_DIR)/release_1v0.lef
	sed 1d $(ECO_LEF_BUILT) > $(ECO_DIR)/release_1v1.lef
	diff $(ECO_DIR)/release_1v0.lef $(ECO_DIR)/release_1v1.lef > $(ECO_DIR)/lef.diff || \
		{ head -20 $(ECO_DIR)/lef.diff; echo "the LEF abstract of release 1.1 differs from release 1.0's"; exit 1; }
	@echo "the LEF abstract of release 1.1 equals release 1.0's"

# the two checks above, each on its bad input
eco-checks-bad: $(ECO_DIR)/views/$(DESIGN).lef $(ECO_DIR)/patch.rpt
	mkdir -p $(ECO_DIR)/bad
	sed -f tests/cases/lef_pin_moved.sed $(ECO_DIR)/views/$(DESIGN).lef > $(ECO_DIR)/bad/moved.lef
	! $(MAKE) eco-lef-check ECO_LEF_BUILT=$(ECO_DIR)/bad/moved.lef > $(ECO_DIR)/bad/lef.log 2>&1
	grep -q "differs from release 1.0" $(ECO_DIR)/bad/lef.log && echo "the LEF check failed on a moved pin, as it must"
	cat $(ECO_DIR)/patch.rpt tests/cases/patch_report_extra_removed.txt > $(ECO_DIR)/bad/patch.rpt
	! $(MAKE) eco-frozen-check ECO_PATCH_REPORT=$(ECO_DIR)/bad/patch.rpt > $(ECO_DIR)/bad/frozen.log 2>&1
	grep -q "the committed exceptions differ" $(ECO_DIR)/bad/frozen.log && echo "the exception check failed on an extra removed cell, as it must"

# the project's own checks on the patched database and RTL
# RTL_FILES is given to the four-state check alone, which builds nothing: given to the others, it
# would resynthesize the release from the patched RTL
ECO_CHECK_VARS = FINAL_DB=$(ECO_DIR)/8_patch.odb CHECKS_DIR=$(ECO_DIR)/checks FLOORPLAN_DEF=$(ECO_DIR)/8_patch.def
eco-checks: $(ECO_DIR)/8_patch.odb
	status=0; \
	$(MAKE) xcheck CHECKS_DIR=$(ECO_DIR)/checks RTL_FILES="$(sort $(wildcard $(ECO_DIR)/src/rtl/*.v))" || status=1; \
	$(MAKE) -k xcheck-netlist scan-shift clock-report hold-report utilization secded check-floorplan $(ECO_CHECK_VARS) || status=1; \
	exit $$status

# the LEF abstract and Liberty models of release 1.1, kept beside release 1.0's
eco-views-commit: $(ECO_DIR)/views/$(DESIGN).lef
	mkdir -p views/release-1.1
	cp $(ECO_DIR)/views/$(DESIGN).lef $(addprefix $(ECO_DIR)/views/,$(VIEW_LIBERTY)) views/release-1.1/

eco-picture: runs/afyon_rbc_1v1_routed.png
runs/afyon_rbc_1v1_routed.png: $(ECO_DIR)/8_patch.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1

# release 1.1 from a clean tree: release 1.0's layout, the patch, its GDS and views, the own
# checks, then the whole sign-off of the ECO configuration with the release bars
ECO_SIGNOFF_DIR ?= build/signoff/afyon_rbc_eco
signoff-eco:
	$(MAKE) eco
	$(MAKE) eco-layout
	$(MAKE) eco-gds eco-views eco-picture
	$(MAKE) eco-frozen-check eco-lef-check
	$(MAKE) -k eco-checks > $(ECO_DIR)/checks.log 2>&1; echo $$? > $(ECO_DIR)/checks.status
	start=$$(date +%s); signoff run signoff/afyon_rbc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) > $(ECO_DIR)/signoff.log 2>&1; \
		echo $$? > $(ECO_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/runtimes.txt
	$(MAKE) hold-record $(ECO_CHECK_VARS) > $(ECO_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(ECO_SIGNOFF_DIR) > $(ECO_DIR)/worst_paths.rst || true
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(ECO_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(ECO_DIR)/checks.log
	@[ "$$(cat $(ECO_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(ECO_DIR)/checks.status)" = 0 ]

signoff-eco-record:
	signoff run signoff/afyon_rbc_eco.toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(ECO_SIGNOFF_DIR)_record

# release 1.2: release 1.1's patches and then those in eco/release-1.2, as a copy in the build folder
E12_DIR ?= build/eco12
E12_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/release-1.2/*.patch))

$(E12_DIR):
	mkdir -p $@

$(E12_DIR)/src.inputs: FORCE $(ECO_SOURCES) $(E12_PATCHES) scripts/eco_design.py | $(E12_DIR)
	@sha256sum $(ECO_SOURCES) $(E12_PATCHES) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E12_DIR)/design.json: $(E12_DIR)/src.inputs
	rm -rf $(E12_DIR)/src
	mkdir -p $(E12_DIR)/src
	cp -r rtl tb $(E12_DIR)/src/
	for patch in $(E12_PATCHES); do patch -s -d $(E12_DIR)/src -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(E12_DIR)/src > $@

.PHONY: eco12-src eco12-bench eco12-synth eco12-layout eco12-gds eco12-views
eco12-src: $(E12_DIR)/design.json
eco12-synth: $(E12_DIR)/1_synth.v

eco12-bench: $(E12_DIR)/design.json
	$(MAKE) bench BENCH_JSON=$(E12_DIR)/design.json BENCH_DIR=$(E12_DIR)/bench \
		JOURNAL_SRAM_MODEL=$(E12_DIR)/src/tb/rbc_journal_sram.sv

# release 1.3: release 1.2's patches and then those in eco/release-1.3, as a copy in the build folder
E13_DIR ?= build/eco13
E13_PATCHES = $(E12_PATCHES) $(sort $(wildcard eco/release-1.3/*.patch))

$(E13_DIR):
	mkdir -p $@

$(E13_DIR)/src.inputs: FORCE $(ECO_SOURCES) $(E13_PATCHES) scripts/eco_design.py | $(E13_DIR)
	@sha256sum $(ECO_SOURCES) $(E13_PATCHES) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E13_DIR)/design.json: $(E13_DIR)/src.inputs
	rm -rf $(E13_DIR)/src
	mkdir -p $(E13_DIR)/src
	cp -r rtl tb $(E13_DIR)/src/
	for patch in $(E13_PATCHES); do patch -s -d $(E13_DIR)/src -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(E13_DIR)/src > $@

.PHONY: eco13-src eco13-bench
eco13-src: $(E13_DIR)/design.json

eco13-bench: $(E13_DIR)/design.json
	$(MAKE) bench BENCH_JSON=$(E13_DIR)/design.json BENCH_DIR=$(E13_DIR)/bench \
		JOURNAL_SRAM_MODEL=$(E13_DIR)/src/tb/rbc_journal_sram.sv

# the release 1.3 copy with the completed bench tb/complete, which the 1.3 sign-off takes
$(E13_DIR)/design_complete.json: $(E13_DIR)/design.json $(wildcard tb/complete/*.sv)
	python3 scripts/eco_design.py design.json $(E13_DIR)/src tb/complete > $@

.PHONY: eco13-bench-complete
eco13-bench-complete: $(E13_DIR)/design_complete.json
	$(MAKE) bench BENCH_JSON=$(E13_DIR)/design_complete.json BENCH_DIR=$(E13_DIR)/bench_complete \
		JOURNAL_SRAM_MODEL=tb/complete/rbc_journal_sram.sv

# the metal-only patch on release 1.1's routed database, its GDS and its views
eco12-layout: $(E12_DIR)/9_metal.odb
eco12-gds: $(E12_DIR)/9_metal.gds
eco12-views: $(E12_DIR)/views/$(DESIGN).lef

$(E12_DIR)/9_metal.gds: $(E12_DIR)/9_metal.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def=$< -rd gds=$@ -rd top=$(DESIGN) > $(E12_DIR)/9_metal_gds.log 2>&1 || { tail -20 $(E12_DIR)/9_metal_gds.log; exit 1; }

# the masks that the change re-makes: the layers on which the GDS of release 1.2 differs from
# release 1.1's must be exactly those that the plan lists
E12_MASKS = Metal1,Via1,Metal2,Via2,Metal3
.PHONY: mask-list mask-list-bad eco12-lef-check eco12-checks eco12-picture eco12-views-commit signoff-1v2 signoff-1v2-record
mask-list: $(ECO_DIR)/8_patch.gds $(E12_DIR)/9_metal.gds
	python3 scripts/mask_diff.py $(ECO_DIR)/8_patch.gds $(E12_DIR)/9_metal.gds --top $(DESIGN) --expect $(E12_MASKS) \
		> $(E12_DIR)/masks.txt; status=$$?; cat $(E12_DIR)/masks.txt; exit $$status

# the same check on a copy of the 1.2 GDS with one shape added on Metal4
mask-list-bad: $(E12_DIR)/9_metal.gds
	mkdir -p $(E12_DIR)/bad
	klayout -zz -r tests/cases/mask_metal4_added.py -rd gds=$(E12_DIR)/9_metal.gds -rd out=$(E12_DIR)/bad/metal4.gds -rd top=$(DESIGN)
	! python3 scripts/mask_diff.py $(ECO_DIR)/8_patch.gds $(E12_DIR)/bad/metal4.gds --top $(DESIGN) --expect $(E12_MASKS) \
		> $(E12_DIR)/bad/masks.log 2>&1
	grep -q "^Metal4 " $(E12_DIR)/bad/masks.log && grep FAILED $(E12_DIR)/bad/masks.log
	@echo "the mask list failed on a GDS with one more Metal4 shape, as it must"

# the stage's check of the router's markers, on a report with one marker away from a branch's join
.PHONY: metal-route-check-bad
metal-route-check-bad:
	! python3 scripts/metal_patch.py check-route tests/cases/metal_route_marker.rpt --branches tests/cases/metal_route_branches.txt
	@echo "the marker check failed on a report with a spacing marker, as it must"

# pins and outline are frozen, so the abstract of release 1.2 must equal release 1.0's
eco12-lef-check: $(E12_DIR)/views/$(DESIGN).lef
	sed 1d views/$(DESIGN).lef > $(E12_DIR)/release_1v0.lef
	sed 1d $(E12_DIR)/views/$(DESIGN).lef > $(E12_DIR)/release_1v2.lef
	diff $(E12_DIR)/release_1v0.lef $(E12_DIR)/release_1v2.lef > $(E12_DIR)/lef.diff || \
		{ head -20 $(E12_DIR)/lef.diff; echo "the LEF abstract of release 1.2 differs from release 1.0's"; exit 1; }
	@echo "the LEF abstract of release 1.2 equals release 1.0's"

# the project's own checks on the database of the metal stage and the 1.2 RTL
E12_CHECK_VARS = FINAL_DB=$(E12_DIR)/9_metal.odb CHECKS_DIR=$(E12_DIR)/checks FLOORPLAN_DEF=$(E12_DIR)/9_metal.def
eco12-checks: $(E12_DIR)/9_metal.odb
	status=0; \
	$(MAKE) xcheck CHECKS_DIR=$(E12_DIR)/checks RTL_FILES="$(sort $(wildcard $(E12_DIR)/src/rtl/*.v))" || status=1; \
	$(MAKE) -k xcheck-netlist scan-shift clock-report hold-report utilization secded check-floorplan $(E12_CHECK_VARS) || status=1; \
	exit $$status

eco12-views-commit: $(E12_DIR)/views/$(DESIGN).lef
	mkdir -p views/release-1.2
	cp $(E12_DIR)/views/$(DESIGN).lef $(addprefix $(E12_DIR)/views/,$(VIEW_LIBERTY)) views/release-1.2/

eco12-picture: runs/afyon_rbc_1v2_routed.png
runs/afyon_rbc_1v2_routed.png: $(E12_DIR)/9_metal.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(E12_DIR)/picture.log 2>&1

# release 1.2 from a clean tree: releases 1.0 and 1.1, whose DEFs must be those that the patch
# was made on (eco/release-1.2/base.sha256), the metal stage, its GDS and views, the mask list,
# the own checks, then the whole sign-off of the 1.2 configuration
E12_SIGNOFF_DIR ?= build/signoff/afyon_rbc_1v2
signoff-1v2:
	$(MAKE) eco eco-layout
	sha256sum -c eco/release-1.2/base.sha256
	$(MAKE) eco12-synth eco12-layout
	$(MAKE) eco12-gds eco12-views eco12-picture
	$(MAKE) mask-list eco12-lef-check
	$(MAKE) -k eco12-checks > $(E12_DIR)/checks.log 2>&1; echo $$? > $(E12_DIR)/checks.status
	start=$$(date +%s); signoff run signoff/afyon_rbc_1v2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(E12_SIGNOFF_DIR) > $(E12_DIR)/signoff.log 2>&1; \
		echo $$? > $(E12_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(E12_DIR)/runtimes.txt
	$(MAKE) hold-record $(E12_CHECK_VARS) > $(E12_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(E12_SIGNOFF_DIR) > $(E12_DIR)/worst_paths.rst || true
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(E12_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(E12_DIR)/checks.log
	@[ "$$(cat $(E12_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(E12_DIR)/checks.status)" = 0 ]

signoff-1v2-record:
	signoff run signoff/afyon_rbc_1v2.toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(E12_SIGNOFF_DIR)_record

# release 1.3: the functional patch on release 1.2's routed database, its GDS, views and checks
.PHONY: eco13-synth eco13-patch eco13-layout eco13-gds eco13-views eco13-views-commit eco13-picture \
	eco13-frozen-list eco13-frozen-check eco13-lef-check eco13-checks mask-list-1v3 signoff-1v3 signoff-1v3-record
eco13-synth: $(E13_DIR)/1_synth.v
eco13-patch: $(E13_DIR)/patch_edits.tcl
eco13-layout: $(E13_DIR)/10_patch.odb
eco13-gds: $(E13_DIR)/10_patch.gds
eco13-views: $(E13_DIR)/views/$(DESIGN).lef

$(E13_DIR)/10_patch.gds: $(E13_DIR)/10_patch.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def=$< -rd gds=$@ -rd top=$(DESIGN) > $(E13_DIR)/10_patch_gds.log 2>&1 || { tail -20 $(E13_DIR)/10_patch_gds.log; exit 1; }

# the new flops, whose clock pins join leaves of the tree, as the frozen table's exceptions
E13_FROZEN_LIST = signoff/afyon_rbc_1v3.flops.toml
E13_PATCH_REPORT ?= $(E13_DIR)/patch.rpt
eco13-frozen-list: $(E13_DIR)/patch.rpt
	python3 scripts/eco_frozen.py --kind new $< $(E13_FROZEN_LIST)

eco13-frozen-check: $(E13_PATCH_REPORT)
	python3 scripts/eco_frozen.py --kind new $< $(E13_DIR)/flops.toml
	diff $(E13_FROZEN_LIST) $(E13_DIR)/flops.toml || { echo "the committed exceptions differ from the patch: make eco13-frozen-list"; exit 1; }

# the layers on which release 1.3 differs from release 1.2, with their shape counts: every base
# layer and the metals up to Metal5, while the grid above it stays
E13_MASKS = Activ,GatPoly,Cont,Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,pSD,NWell,Metal1.pin,Metal1.text,prBoundary
mask-list-1v3: $(E12_DIR)/9_metal.gds $(E13_DIR)/10_patch.gds
	python3 scripts/mask_diff.py $(E12_DIR)/9_metal.gds $(E13_DIR)/10_patch.gds --top $(DESIGN) $(if $(E13_MASKS),--expect $(E13_MASKS)) \
		> $(E13_DIR)/masks.txt; status=$$?; cat $(E13_DIR)/masks.txt; exit $$status

eco13-lef-check: $(E13_DIR)/views/$(DESIGN).lef
	sed 1d views/$(DESIGN).lef > $(E13_DIR)/release_1v0.lef
	sed 1d $(E13_DIR)/views/$(DESIGN).lef > $(E13_DIR)/release_1v3.lef
	diff $(E13_DIR)/release_1v0.lef $(E13_DIR)/release_1v3.lef > $(E13_DIR)/lef.diff || \
		{ head -20 $(E13_DIR)/lef.diff; echo "the LEF abstract of release 1.3 differs from release 1.0's"; exit 1; }
	@echo "the LEF abstract of release 1.3 equals release 1.0's"

# the own checks on the database of the patch stage, with the chains as the stage left them
E13_CHECK_VARS = FINAL_DB=$(E13_DIR)/10_patch.odb CHECKS_DIR=$(E13_DIR)/checks FLOORPLAN_DEF=$(E13_DIR)/10_patch.def \
	CHAIN_REPORT=$(E13_DIR)/10_patch_chains.rpt
eco13-checks: $(E13_DIR)/10_patch.odb
	status=0; \
	$(MAKE) xcheck CHECKS_DIR=$(E13_DIR)/checks RTL_FILES="$(sort $(wildcard $(E13_DIR)/src/rtl/*.v))" || status=1; \
	$(MAKE) -k xcheck-netlist scan-shift clock-report hold-report utilization secded check-floorplan $(E13_CHECK_VARS) || status=1; \
	exit $$status

eco13-views-commit: $(E13_DIR)/views/$(DESIGN).lef
	mkdir -p views/release-1.3
	cp $(E13_DIR)/views/$(DESIGN).lef $(addprefix $(E13_DIR)/views/,$(VIEW_LIBERTY)) views/release-1.3/

eco13-picture: runs/afyon_rbc_1v3_routed.png
runs/afyon_rbc_1v3_routed.png: $(E13_DIR)/10_patch.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(E13_DIR)/picture.log 2>&1

# release 1.3 from a clean tree: releases 1.0 to 1.2, whose DEFs must be those that the patch was
# made on (eco/release-1.3/base.sha256), the patch and its stage, GDS, views, mask list, the own
# checks, then the whole sign-off of the 1.3 configuration
E13_SIGNOFF_DIR ?= build/signoff/afyon_rbc_1v3
signoff-1v3:
	$(MAKE) eco eco-layout
	$(MAKE) eco12-synth eco12-layout
	sha256sum -c eco/release-1.3/base.sha256
	$(MAKE) eco13-synth eco13-layout
	$(MAKE) eco12-gds eco13-gds eco13-views eco13-picture
	$(MAKE) eco13-frozen-check eco13-lef-check mask-list-1v3
	$(MAKE) -k eco13-checks > $(E13_DIR)/checks.log 2>&1; echo $$? > $(E13_DIR)/checks.status
	$(MAKE) $(E13_DIR)/design_complete.json
	start=$$(date +%s); signoff run signoff/afyon_rbc_1v3.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(E13_SIGNOFF_DIR) > $(E13_DIR)/signoff.log 2>&1; \
		echo $$? > $(E13_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(E13_DIR)/runtimes.txt
	$(MAKE) hold-record $(E13_CHECK_VARS) > $(E13_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(E13_SIGNOFF_DIR) > $(E13_DIR)/worst_paths.rst || true
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(E13_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(E13_DIR)/checks.log
	@[ "$$(cat $(E13_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(E13_DIR)/checks.status)" = 0 ]

signoff-1v3-record:
	signoff run signoff/afyon_rbc_1v3.toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(E13_SIGNOFF_DIR)_record

# release 1.4: release 1.3's function with clock gating, built again from rtl/release-1.4 through the
# whole flow in a build folder of its own, with its own settings, placement of the clock gates and
# clock tree stage
R14_DIR ?= build/rel14
R14_RTL = $(sort $(wildcard rtl/release-1.4/*.v))
R14_SIGNOFF_DIR ?= build/signoff/afyon_rbc_1v4
R14_VARS = FLOW_DIR=$(R14_DIR)/flow RTL_FILES="$(R14_RTL)" FLOW_SETTINGS=flow/settings_1v4.tcl \
	PLACE_SCRIPTS="flow/place_resets.tcl flow/place.tcl flow/place_gates.tcl" CTS_SCRIPTS=flow/cts_1v4.tcl \
	VIEWS_DIR=$(R14_DIR)/views SIGNOFF_DIR=$(R14_SIGNOFF_DIR) CHECKS_DIR=$(R14_DIR)/checks
R14_CHECK_VARS = $(R14_VARS) FINAL_DB=$(R14_DIR)/flow/7_eco.odb FLOORPLAN_DEF=$(R14_DIR)/flow/3_place.def \
	CHAIN_REPORT=$(R14_DIR)/flow/3_place_chains.rpt UTILIZATION_DB=$(R14_DIR)/flow/3_place.odb

.PHONY: rel14-synth rel14-place rel14-cts rel14-route rel14-eco rel14-gds rel14-views rel14-views-commit \
	rel14-picture rel14-bench rel14-flow-ci rel14-checks rel14-checks-bad rel14-lef-check rel14-lef-check-bad gate-check \
	gate-check-bad gate-timing gate-timing-bad rel14-early signoff-1v4 signoff-1v4-record
rel14-synth rel14-place rel14-cts rel14-route rel14-eco rel14-gds rel14-views: rel14-%:
	$(MAKE) $* $(R14_VARS)

rel14-views-commit: rel14-views
	mkdir -p views/release-1.4
	cp $(R14_DIR)/views/$(DESIGN).lef $(addprefix $(R14_DIR)/views/,$(VIEW_LIBERTY)) views/release-1.4/

rel14-picture: runs/afyon_rbc_1v4_routed.png
runs/afyon_rbc_1v4_routed.png: $(R14_DIR)/flow/7_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(R14_DIR)/picture.log 2>&1

# the locked release 1.3 bench on the 1.4 RTL; the journal banks take its SRAM model
rel14-bench:
	$(MAKE) bench BENCH_JSON=design_1v4.json BENCH_DIR=$(R14_DIR)/bench JOURNAL_SRAM_MODEL=tb/complete/rbc_journal_sram.sv

# as CI runs it: through global placement, with the floorplan check
rel14-flow-ci:
	$(MAKE) place check-floorplan $(R14_CHECK_VARS)

rel14-early: rel14-place
	signoff run signoff/afyon_rbc_1v4.toml --early $(R14_DIR)/flow/3_place.def --out build/signoff/afyon_rbc_1v4_early

# pins and outline stay, so the abstract of release 1.4 must equal release 1.0's in every pin,
# layer and shape; its antenna figures follow the wires inside the block, which release 1.4 routes
# anew, and are listed apart
R14_LEF_BUILT ?= $(R14_DIR)/views/$(DESIGN).lef
rel14-lef-check:
	grep -v ANTENNA views/$(DESIGN).lef | sed 1d > $(R14_DIR)/release_1v0_shapes.lef
	grep -v ANTENNA $(R14_LEF_BUILT) | sed 1d > $(R14_DIR)/release_1v4_shapes.lef
	diff $(R14_DIR)/release_1v0_shapes.lef $(R14_DIR)/release_1v4_shapes.lef > $(R14_DIR)/lef_shapes.diff || \
		{ head -20 $(R14_DIR)/lef_shapes.diff; echo "the LEF abstract of release 1.4 differs from release 1.0's in its pins or shapes"; exit 1; }
	@echo "the LEF abstract of release 1.4 equals release 1.0's in every pin, layer and shape"
	sed 1d views/$(DESIGN).lef > $(R14_DIR)/release_1v0.lef
	sed 1d $(R14_LEF_BUILT) > $(R14_DIR)/release_1v4.lef
	diff $(R14_DIR)/release_1v0.lef $(R14_DIR)/release_1v4.lef | grep -c '^>' > $(R14_DIR)/lef_antenna_lines.txt || true
	@echo "antenna statements that differ from release 1.0's: $$(cat $(R14_DIR)/lef_antenna_lines.txt)"

rel14-lef-check-bad:
	mkdir -p $(R14_DIR)/bad
	sed -f tests/cases/lef_pin_moved.sed $(R14_LEF_BUILT) > $(R14_DIR)/bad/moved.lef
	! $(MAKE) rel14-lef-check R14_LEF_BUILT=$(R14_DIR)/bad/moved.lef > $(R14_DIR)/bad/lef.log 2>&1
	grep -q "differs from release 1.0's in its pins" $(R14_DIR)/bad/lef.log && echo "the LEF check failed on a moved pin, as it must"

# each clock gate among the registers that it clocks
GATES_DB ?= $(FINAL_DB)
gate-check:
	@$(call pnr_check,gates,final,scripts/check_gates.tcl,CHECK_DB=$(GATES_DB))

gate-check-bad:
	@$(call expect_fail,gates,^FAIL check_gates: .* um from the centre,\
		$(call pnr_check,bad,gates,scripts/check_gates.tcl,CHECK_DB=$(GATES_DB) GATES_EDIT=tests/cases/clock_gate_moved.tcl))

# setup and hold at the enable pin of every clock gate, at three corners on the flow's extraction
gate-timing:
	@status=0; for corner in slow typ fast; do \
		$(call pnr_check,gate_timing,$$corner,scripts/gate_timing.tcl,CHECK_DB=$(GATES_DB) CHECK_CORNER=$$corner CHECK_MODE=func \
		CHECK_SPEF=$(FLOW_DIR)/7_eco_$$corner.spef) || status=1; \
	done; exit $$status

gate-timing-bad:
	@$(call expect_fail,gate_timing,^FAIL gate_timing: gate setup slack,\
		$(call pnr_check,bad,gate_timing,scripts/gate_timing.tcl,CHECK_DB=$(GATES_DB) CHECK_CORNER=slow CHECK_MODE=func \
		CHECK_SPEF=$(FLOW_DIR)/7_eco_slow.spef CHECK_LIMITS=tests/cases/limits_gate_slack_10.tcl))

# the project's own checks on the final database of release 1.4 and its RTL
rel14-checks: rel14-eco
	status=0; \
	$(MAKE) xcheck CHECKS_DIR=$(R14_DIR)/checks RTL_FILES="$(R14_RTL)" || status=1; \
	$(MAKE) -k xcheck-netlist scan-shift clock-report hold-report utilization secded check-floorplan gate-check gate-timing $(R14_CHECK_VARS) || status=1; \
	exit $$status

rel14-checks-bad: rel14-eco
	$(MAKE) -k checks-bad gate-check-bad gate-timing-bad rel14-lef-check-bad $(R14_CHECK_VARS)

# release 1.4 from a clean tree: the whole flow from its RTL, GDS, views, the LEF check, the own
# checks, the proof of the 1.4 RTL against release 1.3 with its bad input, then the whole sign-off
# of the 1.4 configuration with the release bars
signoff-1v4:
	$(MAKE) rel14-eco
	$(MAKE) rel14-gds rel14-views rel14-picture
	$(MAKE) rel14-lef-check
	$(MAKE) -k rel14-checks > $(R14_DIR)/checks.log 2>&1; echo $$? > $(R14_DIR)/checks.status
	{ $(MAKE) rtl-proof-1v4 && $(MAKE) rtl-proof-1v4-bad; } > $(R14_DIR)/rtl_proof.log 2>&1; echo $$? > $(R14_DIR)/rtl_proof.status
	start=$$(date +%s); signoff run signoff/afyon_rbc_1v4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R14_SIGNOFF_DIR) > $(R14_DIR)/signoff.log 2>&1; \
		echo $$? > $(R14_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(R14_DIR)/flow/runtimes.txt
	$(MAKE) hold-record $(R14_CHECK_VARS) > $(R14_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(R14_SIGNOFF_DIR) > $(R14_DIR)/worst_paths.rst || true
	python3 scripts/power_groups.py $(R14_SIGNOFF_DIR) --registers $(R14_DIR)/registers.tsv > $(R14_DIR)/power_groups.md || true
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(R14_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(R14_DIR)/checks.log
	@grep -E '^rtl-proof-1v4:' $(R14_DIR)/rtl_proof.log
	@[ "$$(cat $(R14_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(R14_DIR)/checks.status)" = 0 ] && \
		[ "$$(cat $(R14_DIR)/rtl_proof.status)" = 0 ]

# releases 1.0 to 1.6 rebuilt from their sources, each DEF against its recorded hash
.PHONY: rebuild-check
rebuild-check:
	$(MAKE) eco eco-layout eco12-synth eco12-layout eco13-synth eco13-layout
	$(MAKE) rel14-eco
	$(MAKE) rel15-eco
	$(MAKE) rel16-eco
	sha256sum -c eco/release_hashes.sha256

signoff-1v4-record:
	signoff run signoff/afyon_rbc_1v4.toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(R14_SIGNOFF_DIR)_record


-include tools/*.mk
include tests/rounds/rounds.mk
-include tests/rel15/*.mk

# the counterexample of the first 1.4 RTL proof, replayed on the 1.3 and 1.4 RTL in simulation, with
# the clears ending after the clock edge of their frame and, in early_clear, before it
REPLAY_DIR ?= build/proof_replay
REPLAY_TRACE ?= tests/cases/proof/rtl_proof_1v4_frame6.txt
.PHONY: proof-replay
proof-replay: $(E13_DIR)/design.json
	rm -rf $(REPLAY_DIR)
	for release in 1v3 1v4; do \
		if [ $$release = 1v3 ]; then rtl="$$(python3 -c 'import json; print(" ".join(json.load(open("$(E13_DIR)/design.json"))["files"]))')"; \
		else rtl="$(R14_RTL)"; fi; \
		mkdir -p $(REPLAY_DIR)/$$release; cp $(REPLAY_TRACE) $(REPLAY_DIR)/$$release/trace.txt; \
		verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -DFUNCTIONAL \
			-DUNIT_DELAY= -j $(THREADS) --Mdir $(REPLAY_DIR)/$$release/obj --top-module replay_tb $(SRAM_MODELS) $$rtl \
			tests/cases/proof/replay_tb.sv > $(REPLAY_DIR)/$$release/build.log 2>&1 || { grep -m 10 %Error $(REPLAY_DIR)/$$release/build.log; exit 1; }; \
		for mode in plain early_clear; do \
			(cd $(REPLAY_DIR)/$$release && obj/Vreplay_tb $$([ $$mode = early_clear ] && echo +early_clear) > $$mode.log 2>&1); \
			grep -q "^REPLAY DONE" $(REPLAY_DIR)/$$release/$$mode.log || { cat $(REPLAY_DIR)/$$release/$$mode.log; exit 1; }; \
		done; \
	done
	for mode in plain early_clear; do \
		echo "$$mode: frames of release 1.3 and 1.4 that differ"; \
		grep ^frame $(REPLAY_DIR)/1v3/$$mode.log > $(REPLAY_DIR)/1v3/$$mode.frames; \
		grep ^frame $(REPLAY_DIR)/1v4/$$mode.log > $(REPLAY_DIR)/1v4/$$mode.frames; \
		if cmp -s $(REPLAY_DIR)/1v3/$$mode.frames $(REPLAY_DIR)/1v4/$$mode.frames; then echo "  none"; \
		else diff $(REPLAY_DIR)/1v3/$$mode.frames $(REPLAY_DIR)/1v4/$$mode.frames | grep '^[<>]' | cut -c1-90; fi; \
	done

# release 1.5, the 130 MHz speed grade: release 1.4's RTL with a third synchronizer stage where the
# receiving domain needs one (rtl/release-1.5), and release 1.4's pins and outline, laid out at the
# grade's clocks in a build folder of its own
R15_DIR ?= build/rel15
R15_SIGNOFF_DIR ?= build/signoff/afyon_rbc_130
# with R15_CTS_SCRIPTS="flow/cts_1v4.tcl flow/sram_taps.tcl" this is layout run G2 of the grade's record,
# whose global route overflowed, so the grade keeps the first
R15_CTS_SCRIPTS ?= flow/cts_1v4.tcl
R15_RTL = $(sort $(wildcard rtl/release-1.5/*.v))
R15_VARS = AFYON_RBC_GRADE=130 FLOW_DIR=$(R15_DIR)/flow RTL_FILES="$(R15_RTL)" FLOW_SETTINGS=flow/settings_1v5.tcl \
	PLACE_SCRIPTS="flow/place_resets.tcl flow/place.tcl flow/reset_tree.tcl flow/place_gates.tcl flow/place_syncs.tcl" CTS_SCRIPTS="$(R15_CTS_SCRIPTS)" \
	VIEWS_DIR=$(R15_DIR)/views SIGNOFF_DIR=$(R15_SIGNOFF_DIR) CHECKS_DIR=$(R15_DIR)/checks
R15_CHECK_VARS = $(R15_VARS) FINAL_DB=$(R15_DIR)/flow/7_eco.odb FLOORPLAN_DEF=$(R15_DIR)/flow/3_place.def \
	CHAIN_REPORT=$(R15_DIR)/flow/3_place_chains.rpt UTILIZATION_DB=$(R15_DIR)/flow/3_place.odb

.PHONY: rel15-synth rel15-place rel15-cts rel15-route rel15-eco rel15-gds rel15-views rel15-views-commit rel15-picture \
	rel15-eco-repeat rel15-flow-ci rel15-plan rel15-lef-check rel15-lef-check-bad rel15-checks rel15-checks-bad \
	signoff-130 signoff-130-record rel15-density rel15-mtbf rel15-mtbf-bad rel15-mtbf-cold rel14-mtbf-cold \
	rel15-sync-chains rel15-sync-chains-bad sram-cycle sram-cycle-bad
rel15-synth rel15-place rel15-cts rel15-route rel15-eco rel15-gds rel15-views rel15-eco-repeat: rel15-%:
	$(MAKE) $* $(R15_VARS)

rel15-views-commit: rel15-views
	mkdir -p views/release-1.5
	cp $(R15_DIR)/views/$(DESIGN).lef $(addprefix $(R15_DIR)/views/,$(VIEW_LIBERTY)) views/release-1.5/
	for mode in func shift; do \
		{ echo '# $(VIEW_NOTE), at the grade'"'"'s clocks'; grep -v 'generated-by' $(R15_DIR)/views/$(DESIGN)_$$mode.sdc; } > views/release-1.5/$(DESIGN)_$$mode.sdc; \
	done

rel15-picture: runs/afyon_rbc_1v5_routed.png
runs/afyon_rbc_1v5_routed.png: $(R15_DIR)/flow/7_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(R15_DIR)/picture.log 2>&1

# as CI runs it: through global placement, with the floorplan check
rel15-flow-ci:
	$(MAKE) place check-floorplan $(R15_CHECK_VARS)

# the timing plan: every path of a routed database that keeps less than PLAN_MARGIN at the grade's
# clocks, setup at the slow and typical corners and hold at the fast one, in both modes, sorted
# into classes by scripts/timing_plan.py; by default release 1.4's database
PLAN_DB ?= $(R14_DIR)/flow/7_eco.odb
PLAN_DIR ?= $(R15_DIR)/plan
PLAN_SETUP_MARGIN ?= 1.0
PLAN_HOLD_MARGIN ?= 0.1
PLAN_GRADE ?= 130
rel15-plan: CHECKS_DIR = $(PLAN_DIR)
rel15-plan:
	rm -rf $(PLAN_DIR)
	mkdir -p $(PLAN_DIR)
	status=0; for run in func:slow:max shift:slow:max func:typ:max func:fast:min shift:fast:min; do \
		mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
		margin=$$([ $$delay = max ] && echo $(PLAN_SETUP_MARGIN) || echo $(PLAN_HOLD_MARGIN)); \
		$(call pnr_check,plan,$${mode}_$${corner}_$$delay,scripts/timing_plan.tcl,AFYON_RBC_GRADE=$(PLAN_GRADE) \
			PLAN_MARGIN=$$margin PLAN_DELAY=$$delay CHECK_DB=$(PLAN_DB) CHECK_CORNER=$$corner \
			CHECK_MODE=$$mode CHECK_SPEF=$(basename $(PLAN_DB))_$$corner.spef) || status=1; \
	done; exit $$status
	python3 scripts/timing_plan.py $(PLAN_DIR)/plan/paths_*.rpt > $(PLAN_DIR)/classes.rst
	cat $(PLAN_DIR)/classes.rst

# pins and outline stay, so the abstract of the grade must equal release 1.4's in every pin, layer
# and shape; its antenna figures follow the wires inside the block and are counted apart
R15_LEF_BUILT ?= $(R15_DIR)/views/$(DESIGN).lef
rel15-lef-check:
	grep -v ANTENNA views/release-1.4/$(DESIGN).lef | sed 1d > $(R15_DIR)/release_1v4_shapes.lef
	grep -v ANTENNA $(R15_LEF_BUILT) | sed 1d > $(R15_DIR)/release_1v5_shapes.lef
	diff $(R15_DIR)/release_1v4_shapes.lef $(R15_DIR)/release_1v5_shapes.lef > $(R15_DIR)/lef_shapes.diff || \
		{ head -20 $(R15_DIR)/lef_shapes.diff; echo "the LEF abstract of release 1.5 differs from release 1.4's in its pins or shapes"; exit 1; }
	@echo "the LEF abstract of release 1.5 equals release 1.4's in every pin, layer and shape"
	sed 1d views/release-1.4/$(DESIGN).lef > $(R15_DIR)/release_1v4.lef
	sed 1d $(R15_LEF_BUILT) > $(R15_DIR)/release_1v5.lef
	diff $(R15_DIR)/release_1v4.lef $(R15_DIR)/release_1v5.lef | grep -c '^>' > $(R15_DIR)/lef_antenna_lines.txt || true
	@echo "antenna statements that differ from release 1.4's: $$(cat $(R15_DIR)/lef_antenna_lines.txt)"

rel15-lef-check-bad:
	mkdir -p $(R15_DIR)/bad
	sed -f tests/cases/lef_pin_moved.sed $(R15_LEF_BUILT) > $(R15_DIR)/bad/moved.lef
	! $(MAKE) rel15-lef-check R15_LEF_BUILT=$(R15_DIR)/bad/moved.lef > $(R15_DIR)/bad/lef.log 2>&1
	grep -q "differs from release 1.4's in its pins" $(R15_DIR)/bad/lef.log && echo "the LEF check failed on a moved pin, as it must"

# the project's own checks on the final database of the grade, at the grade's clocks
rel15-checks: rel15-eco
	status=0; \
	$(MAKE) xcheck CHECKS_DIR=$(R15_DIR)/checks RTL_FILES="$(R15_RTL)" || status=1; \
	$(MAKE) -k xcheck-netlist scan-shift clock-report hold-report utilization secded check-floorplan gate-check gate-timing $(R15_CHECK_VARS) || status=1; \
	exit $$status

rel15-checks-bad: rel15-eco
	$(MAKE) -k checks-bad gate-check-bad gate-timing-bad rel15-lef-check-bad $(R15_CHECK_VARS) XCHECK_BAD_SYNC=tests/cases/xcheck_no_reset_1v5/rbc_reset_sync.v

# the grade from a clean tree: the whole flow from the 1.5 RTL at the grade's clocks, the ECO stage
# twice more on the same input and on its own output, GDS, views, the LEF check against release
# 1.4, the own checks, the timing plan of the grade's own layout, then the whole sign-off of the
# grade's configuration with the release bars
signoff-130:
	$(MAKE) rel15-eco
	$(MAKE) rel15-eco-repeat
	$(MAKE) rel15-gds rel15-views rel15-picture
	$(MAKE) rel15-lef-check
	$(MAKE) -k rel15-checks > $(R15_DIR)/checks.log 2>&1; echo $$? > $(R15_DIR)/checks.status
	$(MAKE) rel15-plan PLAN_DB=$(R15_DIR)/flow/7_eco.odb PLAN_DIR=$(R15_DIR)/plan_final PLAN_SETUP_MARGIN=0.5 > $(R15_DIR)/plan_final.log 2>&1 || true
	start=$$(date +%s); signoff run signoff/afyon_rbc_130.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R15_SIGNOFF_DIR) > $(R15_DIR)/signoff.log 2>&1; \
		echo $$? > $(R15_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(R15_DIR)/flow/runtimes.txt
	$(MAKE) hold-record $(R15_CHECK_VARS) > $(R15_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(R15_SIGNOFF_DIR) > $(R15_DIR)/worst_paths.rst || true
	python3 scripts/power_groups.py $(R15_SIGNOFF_DIR) > $(R15_DIR)/power_groups.md || true
	sha256sum $(R15_DIR)/flow/7_eco.def
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(R15_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(R15_DIR)/checks.log
	@[ "$$(cat $(R15_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(R15_DIR)/checks.status)" = 0 ]

# the kit's density rules on the grade's GDS as it stands, with no fill. They are rules of the whole
# chip, which the block alone cannot meet without the SoC's fill, so the run reports the table and
# fails only when the table is missing
PDK_ROOT ?= /opt/pdk
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS ?= $(R15_DIR)/flow/7_eco.gds
rel15-density:
	$(MAKE) rel15-gds
	rm -rf $(R15_DIR)/density
	python3 $(DENSITY_DECK) --path=$(DENSITY_GDS) --topcell=$(DESIGN) --density_only \
		--density_thr=$(THREADS) --run_dir=$(R15_DIR)/density > $(R15_DIR)/density.log 2>&1 || true
	grep -h 'Density % =' $(R15_DIR)/density/*_density.log | sed 's/^.* : *//' > $(R15_DIR)/density.txt
	grep -ho "Violated rules are : .*" $(R15_DIR)/density.log >> $(R15_DIR)/density.txt || true
	@cat $(R15_DIR)/density.txt
	@[ "$$(wc -l < $(R15_DIR)/density.txt)" -ge 10 ] || { echo "the density run gave no table"; tail -5 $(R15_DIR)/density.log; exit 1; }

# synchronizer MTBF: the flop's resolution time constant and window from transistor-level runs, and
# the MTBF of every second stage from the grade's settling slack (the plan on the grade's layout)
MTBF_DIR ?= build/mtbf
$(MTBF_DIR)/char.json: scripts/mtbf/characterize.py
	python3 scripts/mtbf/characterize.py --out $(MTBF_DIR)
# the falling data edge cold scatters about the law with the default settings and fits with the tight ones
$(MTBF_DIR)/cold/char.json: scripts/mtbf/characterize.py
	python3 scripts/mtbf/characterize.py --out $(MTBF_DIR)/cold --corners slow_cold --arcs d_rise,rst_release --numerics-check
$(MTBF_DIR)/cold_fall/char.json: scripts/mtbf/characterize.py
	python3 scripts/mtbf/characterize.py --out $(MTBF_DIR)/cold_fall --corners slow_cold --arcs d_fall --settings tight
MTBF_COLD = $(MTBF_DIR)/cold/char.json $(MTBF_DIR)/cold_fall/char.json
rel15-mtbf: $(MTBF_DIR)/char.json
	$(MAKE) rel15-plan PLAN_DB=$(R15_DIR)/flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_rel15 > $(MTBF_DIR)/plan_rel15.log 2>&1 || true
	python3 scripts/mtbf/mtbf.py --plan $(MTBF_DIR)/plan_rel15/plan/func_slow_max.log --char $(MTBF_DIR)/char.json
rel15-mtbf-bad: $(MTBF_DIR)/char.json
	python3 scripts/mtbf/mtbf.py --plan tests/cases/mtbf_short_settling.log --char $(MTBF_DIR)/char.json; \
		status=$$?; [ $$status = 1 ] || { echo "the MTBF check gave exit $$status on a settling slack of 0.2 ns"; exit 1; }
	@echo "the MTBF check failed on a settling slack of 0.2 ns, as it must"
# the slow MOS corner at -40 C, which no Liberty of the kit covers, with the slow corner's settling slack
rel15-mtbf-cold: $(MTBF_COLD)
	$(MAKE) rel15-plan PLAN_DB=$(R15_DIR)/flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_rel15 > $(MTBF_DIR)/plan_rel15.log 2>&1 || true
	python3 scripts/mtbf/mtbf.py --plan $(MTBF_DIR)/plan_rel15/plan/func_slow_max.log $(addprefix --char ,$(MTBF_COLD)) \
		--corner slow_cold --plan-corner slow

# the cold figure of releases 1.0 and 1.4 at 115 MHz on their own layouts, a known erratum of those
# releases (releases 1.1 to 1.3 keep 1.0's synchronizers and their wiring); a record, which fails
# only when an input is missing
rel14-mtbf-cold: $(MTBF_COLD)
	for release in 1v0:build/flow 1v4:$(R14_DIR)/flow; do \
		name=$${release%%:*}; flow=$${release#*:}; \
		$(MAKE) rel15-plan PLAN_GRADE=115 PLAN_DB=$$flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_$$name > $(MTBF_DIR)/plan_$$name.log 2>&1 || true; \
		python3 scripts/mtbf/mtbf.py --plan $(MTBF_DIR)/plan_$$name/plan/func_slow_max.log $(addprefix --char ,$(MTBF_COLD)) \
			--corner slow_cold --plan-corner slow --design design.json --netlist $$flow/7_eco.v > $(MTBF_DIR)/cold_$$name.txt; \
		status=$$?; grep -E "^(clk_|all |PASS|FAIL)" $(MTBF_DIR)/cold_$$name.txt | sed "s/^/$$name: /"; \
		[ $$status -le 1 ] || exit 1; \
	done

# the stages of each synchronizer beside each other on the grade's layout, with their wires and
# settling slack; the bad input moves one third stage to (100, 100) um
rel15-sync-chains:
	mkdir -p $(MTBF_DIR)
	$(MAKE) rel15-plan PLAN_DB=$(R15_DIR)/flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_rel15 > $(MTBF_DIR)/plan_rel15.log 2>&1 || true
	python3 scripts/sync_chains.py $(R15_DIR)/flow/7_eco.def --plan $(MTBF_DIR)/plan_rel15/plan/func_slow_max.log
rel15-sync-chains-bad:
	mkdir -p $(R15_DIR)/bad
	sed -f tests/cases/sync_stage_moved.sed $(R15_DIR)/flow/7_eco.def > $(R15_DIR)/bad/sync_moved.def
	python3 scripts/sync_chains.py $(R15_DIR)/bad/sync_moved.def > $(R15_DIR)/bad/sync_chains.log; status=$$?; \
		[ $$status = 1 ] || { echo "the chain check gave exit $$status on a moved stage"; exit 1; }
	grep "FAIL sync_chains: u_ingress.u_retx_valid_sync stage 2 to 3" $(R15_DIR)/bad/sync_chains.log
	@echo "the chain check failed on a third stage moved to (100, 100) um, as it must"

# a transistor-level run of the smallest SRAM at the slow corner and the grade's period (about an hour),
# and the reader of its measurements on a run with one wrong read bit
SRAM_CYCLE_MACRO ?= 1p256x48
sram-cycle:
	python3 scripts/sram_cycle/characterize.py run $(SRAM_CYCLE_MACRO) --corner slow --test feasibility --period 7.692
sram-cycle-bad:
	! python3 scripts/sram_cycle/characterize.py read tests/cases/sram_cycle_wrong_bit.log > build/sram_cycle_bad.log 2>&1
	grep "bit 17: read 1.080 V, expected 0" build/sram_cycle_bad.log
	@echo "the SRAM read check failed on a wrong read bit, as it must"

signoff-130-record:
	signoff run signoff/afyon_rbc_130.toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(R15_SIGNOFF_DIR)_record

# release 1.6: the 1.5 RTL at 115 MHz, with release 1.4's pins and outline, in a build folder of its own
R16_DIR ?= build/rel16
R16_SIGNOFF_DIR ?= build/signoff/afyon_rbc_1v6
R16_VARS = AFYON_RBC_GRADE=115 FLOW_DIR=$(R16_DIR)/flow RTL_FILES="$(R15_RTL)" FLOW_SETTINGS=flow/settings_1v5.tcl \
	PLACE_SCRIPTS="flow/place_resets.tcl flow/place.tcl flow/reset_tree.tcl flow/place_gates.tcl flow/place_syncs.tcl" CTS_SCRIPTS=flow/cts_1v4.tcl \
	VIEWS_DIR=$(R16_DIR)/views SIGNOFF_DIR=$(R16_SIGNOFF_DIR) CHECKS_DIR=$(R16_DIR)/checks
R16_CHECK_VARS = $(R16_VARS) FINAL_DB=$(R16_DIR)/flow/7_eco.odb FLOORPLAN_DEF=$(R16_DIR)/flow/3_place.def \
	CHAIN_REPORT=$(R16_DIR)/flow/3_place_chains.rpt UTILIZATION_DB=$(R16_DIR)/flow/3_place.odb

.PHONY: rel16-synth rel16-place rel16-cts rel16-route rel16-eco rel16-gds rel16-views rel16-views-commit rel16-picture \
	rel16-eco-repeat rel16-flow-ci rel16-lef-check rel16-lef-check-bad rel16-checks rel16-checks-bad \
	signoff-1v6 signoff-1v6-record
rel16-synth rel16-place rel16-cts rel16-route rel16-eco rel16-gds rel16-views rel16-eco-repeat: rel16-%:
	$(MAKE) $* $(R16_VARS)

rel16-views-commit: rel16-views
	mkdir -p views/release-1.6
	cp $(R16_DIR)/views/$(DESIGN).lef $(addprefix $(R16_DIR)/views/,$(VIEW_LIBERTY)) views/release-1.6/
	for mode in func shift; do \
		{ echo '# $(VIEW_NOTE), at the clocks of the 115 MHz grade'; grep -v 'generated-by' $(R16_DIR)/views/$(DESIGN)_$$mode.sdc; } > views/release-1.6/$(DESIGN)_$$mode.sdc; \
	done

rel16-picture: runs/afyon_rbc_1v6_routed.png
runs/afyon_rbc_1v6_routed.png: $(R16_DIR)/flow/7_eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(R16_DIR)/picture.log 2>&1

rel16-flow-ci:
	$(MAKE) place check-floorplan $(R16_CHECK_VARS)

# abstract against release 1.4's
R16_LEF_BUILT ?= $(R16_DIR)/views/$(DESIGN).lef
rel16-lef-check:
	grep -v ANTENNA views/release-1.4/$(DESIGN).lef | sed 1d > $(R16_DIR)/release_1v4_shapes.lef
	grep -v ANTENNA $(R16_LEF_BUILT) | sed 1d > $(R16_DIR)/release_1v6_shapes.lef
	diff $(R16_DIR)/release_1v4_shapes.lef $(R16_DIR)/release_1v6_shapes.lef > $(R16_DIR)/lef_shapes.diff || \
		{ head -20 $(R16_DIR)/lef_shapes.diff; echo "the LEF abstract of release 1.6 differs from release 1.4's in its pins or shapes"; exit 1; }
	@echo "the LEF abstract of release 1.6 equals release 1.4's in every pin, layer and shape"
	sed 1d views/release-1.4/$(DESIGN).lef > $(R16_DIR)/release_1v4.lef
	sed 1d $(R16_LEF_BUILT) > $(R16_DIR)/release_1v6.lef
	diff $(R16_DIR)/release_1v4.lef $(R16_DIR)/release_1v6.lef | grep -c '^>' > $(R16_DIR)/lef_antenna_lines.txt || true
	@echo "antenna statements that differ from release 1.4's: $$(cat $(R16_DIR)/lef_antenna_lines.txt)"

rel16-lef-check-bad:
	mkdir -p $(R16_DIR)/bad
	sed -f tests/cases/lef_pin_moved.sed $(R16_LEF_BUILT) > $(R16_DIR)/bad/moved.lef
	! $(MAKE) rel16-lef-check R16_LEF_BUILT=$(R16_DIR)/bad/moved.lef > $(R16_DIR)/bad/lef.log 2>&1
	grep -q "differs from release 1.4's in its pins" $(R16_DIR)/bad/lef.log && echo "the LEF check failed on a moved pin, as it must"

# own checks
rel16-checks: rel16-eco
	status=0; \
	$(MAKE) xcheck CHECKS_DIR=$(R16_DIR)/checks RTL_FILES="$(R15_RTL)" || status=1; \
	$(MAKE) -k xcheck-netlist scan-shift clock-report hold-report utilization secded check-floorplan gate-check gate-timing $(R16_CHECK_VARS) || status=1; \
	exit $$status

rel16-checks-bad: rel16-eco
	$(MAKE) -k checks-bad gate-check-bad gate-timing-bad rel16-lef-check-bad $(R16_CHECK_VARS) XCHECK_BAD_SYNC=tests/cases/xcheck_no_reset_1v5/rbc_reset_sync.v

# release 1.6 from a clean tree
signoff-1v6:
	$(MAKE) rel16-eco
	$(MAKE) rel16-eco-repeat
	$(MAKE) rel16-gds rel16-views rel16-picture
	$(MAKE) rel16-lef-check
	$(MAKE) -k rel16-checks > $(R16_DIR)/checks.log 2>&1; echo $$? > $(R16_DIR)/checks.status
	$(MAKE) rel15-plan PLAN_GRADE=115 PLAN_DB=$(R16_DIR)/flow/7_eco.odb PLAN_DIR=$(R16_DIR)/plan_final PLAN_SETUP_MARGIN=0.5 > $(R16_DIR)/plan_final.log 2>&1 || true
	start=$$(date +%s); signoff run signoff/afyon_rbc_1v6.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(R16_SIGNOFF_DIR) > $(R16_DIR)/signoff.log 2>&1; \
		echo $$? > $(R16_DIR)/signoff.status; echo "signoff $$(( $$(date +%s) - start )) s" >> $(R16_DIR)/flow/runtimes.txt
	$(MAKE) hold-record $(R16_CHECK_VARS) > $(R16_DIR)/records.log 2>&1 || true
	python3 scripts/worst_paths.py $(R16_SIGNOFF_DIR) > $(R16_DIR)/worst_paths.rst || true
	python3 scripts/power_groups.py $(R16_SIGNOFF_DIR) > $(R16_DIR)/power_groups.md || true
	sha256sum $(R16_DIR)/flow/7_eco.def
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(R16_DIR)/signoff.log
	@grep -E '^(PASS|FAIL)' $(R16_DIR)/checks.log
	@[ "$$(cat $(R16_DIR)/signoff.status)" = 0 ] && [ "$$(cat $(R16_DIR)/checks.status)" = 0 ]

signoff-1v6-record:
	signoff run signoff/afyon_rbc_1v6.toml -j $(SIGNOFF_CORES) --only $(RECORDED_CHECKS) --record --out $(R16_SIGNOFF_DIR)_record

# synchronizer MTBF cold and the stages' wiring, on the 1.6 layout at 115 MHz
.PHONY: rel16-mtbf rel16-mtbf-cold rel16-sync-chains
rel16-mtbf-cold: $(MTBF_COLD)
	$(MAKE) rel15-plan PLAN_GRADE=115 PLAN_DB=$(R16_DIR)/flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_rel16 > $(MTBF_DIR)/plan_rel16.log 2>&1 || true
	python3 scripts/mtbf/mtbf.py --plan $(MTBF_DIR)/plan_rel16/plan/func_slow_max.log $(addprefix --char ,$(MTBF_COLD)) \
		--corner slow_cold --plan-corner slow --design design_1v6.json --netlist $(R16_DIR)/flow/7_eco.v

rel16-sync-chains:
	mkdir -p $(MTBF_DIR)
	$(MAKE) rel15-plan PLAN_GRADE=115 PLAN_DB=$(R16_DIR)/flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_rel16 > $(MTBF_DIR)/plan_rel16.log 2>&1 || true
	python3 scripts/sync_chains.py $(R16_DIR)/flow/7_eco.def --plan $(MTBF_DIR)/plan_rel16/plan/func_slow_max.log
rel16-mtbf: $(MTBF_DIR)/char.json
	$(MAKE) rel15-plan PLAN_GRADE=115 PLAN_DB=$(R16_DIR)/flow/7_eco.odb PLAN_DIR=$(MTBF_DIR)/plan_rel16 > $(MTBF_DIR)/plan_rel16.log 2>&1 || true
	python3 scripts/mtbf/mtbf.py --plan $(MTBF_DIR)/plan_rel16/plan/func_slow_max.log --char $(MTBF_DIR)/char.json \
		--design design_1v6.json --netlist $(R16_DIR)/flow/7_eco.v
