# release 1.3: a functional patch on release 1.2's routed database, proved by eqcheck and laid out
# in laypnr; the release 1.2 netlist names read_stale's spare flop as the register for the proofs
E13_SETUP_FILES = $(SETUP_FILES) flow/extract.tcl flow/patch_settings.tcl flow/map_patch_settings.tcl
E13_RENAME = eco/release-1.2/register_names.sed

$(E13_DIR)/1_synth.inputs: FORCE $(E13_DIR)/design.json $(SDC_FILES) flow/settings.tcl tools/synth.tcl | $(E13_DIR)
	@{ echo "$(DESIGN) $(SDC)"; sha256sum $(filter-out FORCE,$^) $(E13_DIR)/src/rtl/*.v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E13_DIR)/1_synth.v: $(E13_DIR)/1_synth.inputs
	rm -rf $(E13_DIR)/1_synth_stages
	FLOW_DIR=$(E13_DIR) RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(E13_DIR)/design.json"))["files"]))')" \
		$(GATESYN) tools/synth.tcl > $(E13_DIR)/1_synth.log 2>&1 || { tail -20 $(E13_DIR)/1_synth.log; exit 1; }
	grep -E "^cells|^area" $(E13_DIR)/1_synth.log

E13_POINTS ?= eco/release-1.3/changed_points.txt

$(E13_DIR)/patch.inputs: FORCE $(E12_DIR)/1_synth.v $(E13_DIR)/1_synth.v $(E12_DIR)/9_metal.v $(E13_RENAME) scripts/eco_patch.py \
		tools/eco_patch.sh tools/eco_changed.yaml tools/eco_proof.yaml $(E13_POINTS) | $(E13_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the spare flop goes by the register's name through the patch and back to its own in the edits
$(E13_DIR)/patch_edits.tcl $(E13_DIR)/patch.rpt &: $(E13_DIR)/patch.inputs
	sed -f $(E13_RENAME) $(E12_DIR)/9_metal.v > $(E13_DIR)/release_1v2.v
	PATCH_PATTERNS=65536 PATCH_POINTS=$(E13_POINTS) tools/eco_patch.sh $(E12_DIR)/1_synth.v $(E13_DIR)/1_synth.v $(E13_DIR)/release_1v2.v $(E13_DIR) map_patch > $(E13_DIR)/patch.log 2>&1 || { tail -20 $(E13_DIR)/patch.log; exit 1; }
	sed -i 's/{u_journal\.read_stale\$$_DFF_PN0_}/{spare_13_sg13g2_sdfrbpq_1_0}/g' $(E13_DIR)/patch_edits.tcl
	grep "^eco:" $(E13_DIR)/patch.log

.PHONY: eco13-points-list eco13-points-bad
eco13-points-list:
	$(MAKE) eco13-patch E13_POINTS=
	cp $(E13_DIR)/changed_points.txt eco/release-1.3/changed_points.txt

eco13-points-bad: $(E13_DIR)/patch_edits.tcl
	rm -rf $(E13_DIR)/bad_points
	mkdir -p $(E13_DIR)/bad_points
	sed -f tests/cases/changed_points_one_removed.sed $(E13_POINTS) > $(E13_DIR)/bad_points/committed.txt
	! cmp -s $(E13_POINTS) $(E13_DIR)/bad_points/committed.txt || { echo "the bad input changes nothing"; exit 1; }
	! PATCH_PATTERNS=65536 PATCH_POINTS=$(E13_DIR)/bad_points/committed.txt tools/eco_patch.sh $(E12_DIR)/1_synth.v $(E13_DIR)/1_synth.v \
		$(E13_DIR)/release_1v2.v $(E13_DIR)/bad_points map_patch > $(E13_DIR)/bad_points/patch.log 2>&1
	grep "^eco:" $(E13_DIR)/bad_points/patch.log
	grep -q "^eco: the changed points differ from" $(E13_DIR)/bad_points/patch.log && \
		echo "the point check stopped the patch on a list with one point removed, as it must"

$(E13_DIR)/10_patch.inputs: FORCE $(E12_DIR)/9_metal.odb $(E13_DIR)/patch_edits.tcl flow/patch.tcl flow/patch_flops.tcl $(E13_SETUP_FILES) | $(E13_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

E13_STAGE = STAGE_INPUT=$(E12_DIR)/9_metal.odb STAGE_SCRIPTS=flow/patch.tcl PATCH_SETTINGS=flow/map_patch_settings.tcl \
	PATCH_EDITS=$(E13_DIR)/patch_edits.tcl

$(E13_DIR)/10_patch.odb $(E13_DIR)/10_patch.def $(E13_DIR)/10_patch.v $(E13_DIR)/10_patch_slow.spef $(E13_DIR)/10_patch_typ.spef $(E13_DIR)/10_patch_fast.spef &: $(E13_DIR)/10_patch.inputs
	start=$$(date +%s); $(E13_STAGE) STAGE_OUTPUT=$(E13_DIR)/10_patch.odb FLOW_DIR=$(E13_DIR) \
		$(LAYPNR) -exit flow/stage.tcl > $(E13_DIR)/10_patch.log 2>&1 || { tail -30 $(E13_DIR)/10_patch.log; exit 1; }; \
		echo "10_patch $$(( $$(date +%s) - start )) s" >> $(E13_DIR)/runtimes.txt
	grep "^patch:" $(E13_DIR)/10_patch.log

# the patch stage again on the same inputs: both DEFs must be equal
.PHONY: map-patch-repeat
map-patch-repeat: $(E13_DIR)/10_patch.odb
	rm -rf $(E13_DIR)/repeat
	mkdir -p $(E13_DIR)/repeat
	$(E13_STAGE) STAGE_OUTPUT=$(E13_DIR)/repeat/10_patch.odb FLOW_DIR=$(E13_DIR)/repeat \
		$(LAYPNR) -exit flow/stage.tcl > $(E13_DIR)/repeat/10_patch.log 2>&1 || { tail -30 $(E13_DIR)/repeat/10_patch.log; exit 1; }
	sha256sum $(E13_DIR)/10_patch.def $(E13_DIR)/repeat/10_patch.def | tee $(E13_DIR)/repeat/hashes.txt
	@[ $$(cut -d' ' -f1 $(E13_DIR)/repeat/hashes.txt | sort -u | wc -l) = 1 ] || { echo "the patch stage does not repeat"; exit 1; }

.PHONY: equivalence-final-1v3
equivalence-final-1v3: $(E13_DIR)/10_patch.odb
	$(MAKE) eqcheck EQ_NAME=eqcheck_final_1v3 EQ_DB=$(E13_DIR)/10_patch.odb EQ_JSON=$(E13_DIR)/design.json EQ_STAGES=$(E13_DIR)/1_synth_stages EQ_RENAME=$(E13_RENAME)

# views of a release from its database, each Liberty model in a session with one mode and one
# corner loaded: $(1) release folder, $(2) stage name, $(3) views folder
view_run = FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_DIR=$(1) VIEW_DB=$(1)/$(2).odb VIEWS_DIR=$(3) $(LAYPNR) -exit flow/views.tcl

define release_views
	rm -rf $(3)
	mkdir -p $(3)/sdc_without_drivers $(3)/raw
	cp $(1)/$(2).gds $(3)/$(DESIGN).gds
	cp $(1)/$(2).v $(3)/$(DESIGN).v
	cp $(PIN_ORDER) $(3)/$(DESIGN)_pin_order.txt
	for corner in slow typ fast; do \
		suffix=$$(grep "corner_suffix($$corner)" $(FLOW_SETTINGS) | awk '{print $$3}'); \
		cp $(1)/$(2)_$$corner.spef $(3)/$(DESIGN)_$$suffix.spef; \
	done
	for file in constraints/*.sdc; do grep -v '^set_driving_cell' $$file > $(3)/sdc_without_drivers/$$(basename $$file); done
	VIEW_STEP=abstract $(call view_run,$(1),$(2),$(3)) > $(3)/abstract.log 2>&1 || { tail -20 $(3)/abstract.log; exit 1; }
	for mode in func shift; do \
		VIEW_STEP=sdc VIEW_MODE=$$mode $(call view_run,$(1),$(2),$(3)) > $(3)/sdc_$$mode.log 2>&1 || { tail -20 $(3)/sdc_$$mode.log; exit 1; }; \
		for corner in slow typ fast; do \
			VIEW_STEP=liberty VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call view_run,$(1),$(2),$(3)) > $(3)/liberty_$${mode}_$$corner.log 2>&1 || \
				{ tail -20 $(3)/liberty_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	for lib in $(VIEW_LIBERTY); do \
		{ echo '/* generated by make from the database of the stage $(2) */'; sed '1{/generated-by/d}' $(3)/raw/$$lib; } > $(3)/$$lib; \
	done
	{ echo '# generated by make from the database of the stage $(2)'; sed '1{/generated-by/d}' $(3)/raw/$(DESIGN).lef; } > $(3)/$(DESIGN).lef
	ls $(3)
endef

E13_VIEWS_DIR ?= $(E13_DIR)/views
$(E13_VIEWS_DIR)/$(DESIGN).lef: $(E13_DIR)/10_patch.odb $(E13_DIR)/10_patch.gds flow/views.tcl $(wildcard constraints/*.sdc) $(PIN_ORDER)
	$(call release_views,$(E13_DIR),10_patch,$(E13_VIEWS_DIR))
