# ECO 1
# Release 2.1's layout is the base's routed database with one metal-only fix, made by
# flow/eco1.tcl in its own folder. The base's RTL, constraints and flow stay as they are, so
# that make rebuilds the base exactly. The RTL of the fix is the base's with the patches of
# eco/eco1 applied to a copy, which the fix's sign-off reads.
ECO = eco1
ECO_BUILD := $(BUILD)_$(ECO)
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_BUILD)/,$(RTL_FILES))

# SHIFT CHECKS
# The RTL's assertions state what holds in the states that functional operation reaches from
# reset, and scan shift steps every unit with its register clock gates open. The patch in
# eco/shift_checks holds every assertion off from an edge in shift until the next reset. It adds
# code for simulation alone, outside SYNTHESIS, so that synthesis gives the same netlist with it
# or without it. make applies it to every copy of the frozen RTL: the base's, which the base's
# sign-off and the unit benches read, and the fix's and the derivative's after ECO 1's patches.
FROZEN_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_PATCHES = $(sort $(wildcard eco/shift_checks/*.patch))

# rtl_copy FOLDER, PATCHES: the frozen RTL copied into FOLDER/rtl with the patches applied in
# order, and its design file with the copy's file list
define rtl_copy
rm -rf $(1)/rtl
mkdir -p $(1)/rtl
cp $(FROZEN_RTL_FILES) $(1)/rtl/
cd $(1) && for patch in $(abspath $(2)); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
  design["files"] = ["$(1)/" + path for path in design["files"]]; json.dump(design, sys.stdout, indent=2)' > $(1)/design.json
endef

# The base's copy: the frozen RTL with the shift checks
RTL_COPY = build/$(DESIGN)
ifeq ($(VARIANT),)
$(eval $(call stamp,rtl,design.json $(FROZEN_RTL_FILES) $(CHECK_PATCHES),))
$(RTL_COPY)/design.json: $(BUILD)/stamps/rtl
	$(call rtl_copy,$(RTL_COPY),$(CHECK_PATCHES))

.PHONY: rtl-copy
rtl-copy: $(RTL_COPY)/design.json
endif

.PHONY: eco eco-rtl eco-masks check-eco-endpoints check-eco-masks-fails

# PATCHED RTL
$(eval $(call stamp,$(ECO)_rtl,design.json $(FROZEN_RTL_FILES) $(ECO_PATCHES) $(CHECK_PATCHES),))
$(ECO_BUILD)/design.json: $(BUILD)/stamps/$(ECO)_rtl
	$(call rtl_copy,$(ECO_BUILD),$(ECO_PATCHES) $(CHECK_PATCHES))

$(ECO_RTL_FILES): $(ECO_BUILD)/design.json
	@test -f $@

eco-rtl: $(ECO_BUILD)/design.json

# The patched RTL is synthesized at the base's settings. The fix's sign-off proves its final
# netlist against this one.
$(eval $(call stamp,$(ECO)_synth,$(ECO_BUILD)/design.json $(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk flow/config.mk,$(SYNTH_UNITS) PERIOD=$(PERIOD)))
$(ECO_BUILD)/1_synth.v: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/1_synth.v: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BUILD)/1_synth.v: $(BUILD)/stamps/$(ECO)_synth
	$(run_synth)

# START
# The base's routed database and its extracted wires.
$(ECO_BUILD)/6_0_base.odb: $(BUILD)/6_1_fill.odb
	@mkdir -p $(ECO_BUILD)
	cp $< $@

$(ECO_BUILD)/6_0_base.spef: $(BUILD)/6_1_fill.spef
	@mkdir -p $(ECO_BUILD)
	cp $< $@

# THE FIX
$(eval $(call stamp,$(ECO)_layout,$(ECO_BUILD)/6_0_base.odb $(ECO_BUILD)/6_0_base.spef flow/$(ECO).tcl $(LAYOUT_COMMON),PERIOD=$(PERIOD)))
$(ECO_BUILD)/6_1_fill.odb: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/6_1_fill.odb: $(BUILD)/stamps/$(ECO)_layout
	$(call run_layout,$(ECO))

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_1_fill.spef: $(ECO_BUILD)/6_1_fill.odb
	@test -f $@

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(ECO_BUILD)/6_final.def $@ --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(ECO_BUILD)/logs/6_final_gds.log 2>&1 || (cat $(ECO_BUILD)/logs/6_final_gds.log; exit 1)

$(ECO_BUILD)/$(DESIGN)_routed.png: $(ECO_BUILD)/6_final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE=$@ \
	  openroad -exit -no_splash flow/route_picture.tcl > $(ECO_BUILD)/logs/route_picture.log 2>&1

# Setup at SS and hold at FF in each mode on the fix's extracted wires
ECO_TIMING = $(ECO_BUILD)/reports/6_1_fill_func.txt $(ECO_BUILD)/reports/6_1_fill_shift.txt
$(ECO_TIMING): private BUILD := $(ECO_BUILD)
$(ECO_TIMING): $(ECO_BUILD)/reports/6_1_fill_%.txt: $(ECO_BUILD)/6_1_fill.odb flow/timing_report.tcl constraints/%.sdc
	$(call run_layout_script,flow/timing_report.tcl,6_1_fill_$*_report,REPORT_STAGE=6_1_fill REPORT_MODE=$* \
	  REPORT_WIRES=extracted) || (tail -20 $(BUILD)/logs/6_1_fill_$*_report.log; exit 1)
	@head -4 $@

# SETUP AGAINST THE BASE
# Every endpoint under 300 ps at SS on the flow's extraction, on both layouts. One outside the
# fix that loses more than 2 ps fails; the macro clock gates' enables are the fix's own.
ECO_ENDPOINT_SLACK = 300
ECO_OWN_ENDPOINTS = (macro_gate|u_read_gate|u_write_gate)\.u_icg/ENA$$

$(ECO_BUILD)/reports/6_1_fill_endpoints.tsv: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/reports/6_1_fill_endpoints.tsv: $(ECO_BUILD)/6_1_fill.odb flow/endpoint_slacks.tcl constraints/func.sdc
	$(call run_layout_script,flow/endpoint_slacks.tcl,6_1_fill_endpoints,REPORT_STAGE=6_1_fill \
	  REPORT_WIRES=extracted REPORT_SLACK=$(ECO_ENDPOINT_SLACK) REPORT_FILE=$@) \
	  || (tail -20 $(BUILD)/logs/6_1_fill_endpoints.log; exit 1)

$(BUILD)/reports/6_1_fill_endpoints.tsv: ENDPOINT_SLACK = $(ECO_ENDPOINT_SLACK)

$(ECO_BUILD)/reports/endpoints_against_base.txt: $(ECO_BUILD)/reports/6_1_fill_endpoints.tsv \
  $(BUILD)/reports/6_1_fill_endpoints.tsv scripts/compare_endpoints.py
	$(PYTHON) scripts/compare_endpoints.py $(BUILD)/reports/6_1_fill_endpoints.tsv $< \
	  --exempt '$(ECO_OWN_ENDPOINTS)' > $@.part; status=$$?; cat $@.part; mv $@.part $@; exit $$status

check-eco-endpoints: $(ECO_BUILD)/reports/endpoints_against_base.txt

# MASKS
# The two GDS files are compared layer by layer. Every layer that the fix holds must be equal.
ECO_HELD_LAYERS = M6 M7 M8 M9 V5 V6 V7 V8 V9

$(ECO_BUILD)/reports/masks.txt: $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds scripts/compare_masks.py
	$(PYTHON) scripts/compare_masks.py $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --held $(ECO_HELD_LAYERS) --windows $(ECO_BUILD)/reports/eco_windows.txt > $@.part; \
	  status=$$?; cat $@.part; mv $@.part $@; exit $$status

eco-masks: $(ECO_BUILD)/reports/masks.txt

# The comparison must fail when a layer that the fix changes is named as held.
check-eco-masks-fails: $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds
	$(call expect_failure,eco_masks,$(PYTHON) scripts/compare_masks.py $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --held M2,^FAIL held layers changed: M2)

eco: $(ECO_BUILD)/design.json $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v \
  $(ECO_TIMING) $(ECO_BUILD)/reports/masks.txt $(ECO_BUILD)/reports/endpoints_against_base.txt \
  $(ECO_BUILD)/$(DESIGN)_routed.png
