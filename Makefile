DESIGN ?= afyon_rbc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/afyon_rbc_flow.sdc
PIN_ORDER ?= constraints/pin_order.txt
FLOW_DIR ?= build/flow
THREADS ?= 4
FLOW_SETTINGS ?= flow/settings.tcl

export DESIGN SDC PIN_ORDER FLOW_DIR THREADS FLOW_SETTINGS
export RTL_FILES := $(RTL_FILES)

.PHONY: synth floorplan place cts route gds views flow-ci picture pin-order check-floorplan FORCE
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

SETUP_FILES = $(FLOW_SETTINGS) flow/setup.tcl flow/reports.tcl flow/stage.tcl $(SDC)

$(eval $(call stamp,1_synth,$(RTL_FILES) $(SDC) flow/settings.tcl tools/synth.tcl))
$(eval $(call stamp,2_1_macros,$(FLOW_DIR)/1_synth.v $(SETUP_FILES) flow/floorplan.tcl))
$(eval $(call stamp,2_floorplan,$(FLOW_DIR)/2_1_macros.odb $(SETUP_FILES) $(PIN_ORDER) flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl))
$(eval $(call stamp,3_place,$(FLOW_DIR)/2_floorplan.odb $(SETUP_FILES) flow/place.tcl flow/scan_stitch.tcl))
$(eval $(call stamp,4_cts,$(FLOW_DIR)/3_place.odb $(SETUP_FILES) flow/cts.tcl))
$(eval $(call stamp,5_route,$(FLOW_DIR)/4_cts.odb $(SETUP_FILES) flow/route.tcl))

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb

# as CI runs it: through global placement, with the checks that stop the run
flow-ci: place check-floorplan

picture: runs/afyon_rbc_placed.png

runs/afyon_rbc_placed.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	mkdir -p runs
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

pin-order: $(FLOW_DIR)/2_1_outline.txt
	tclsh scripts/pin_order.tcl $< > $(PIN_ORDER)

FLOORPLAN_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_SETTINGS ?= $(FLOW_SETTINGS)

check-floorplan: $(FLOORPLAN_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOW_SETTINGS=$(CHECK_SETTINGS) openroad -no_splash -exit scripts/check_floorplan.tcl

-include tools/*.mk
