DESIGN = prach
BUILD = build/$(DESIGN)
THREADS = 8
PYTHON = python3
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include tools/tools.mk

# The RTL file list and top come from design.json.
include $(BUILD)/design.mk
$(BUILD)/design.mk: design.json flow/design.py
	@mkdir -p $(BUILD)
	$(PYTHON) flow/design.py design.json > $@

export BUILD TOP THREADS PYTHON FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS
export DONT_USE_CELLS LAYOUT_DONT_USE SITE TAP_CELL SYNTH_EFFORT SYNTH_UNITS RTL_INCLUDES RTL_DEFINES
export PLACE_DENSITY PLACE_SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
export SDC = $(SYNTH_SDC)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place early flow-ci check-floorplan check-floorplan-fails FORCE

all: place

# A stage is redone when the content of its inputs changes. Its stamp holds their hash and
# is rewritten only when that hash moves, because the checkout is laid anew with fresh dates
# while build/ is kept.
# stamp NAME, FILES, SETTINGS
define stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(2) --text '$(3)'
endef

# SYNTHESIS
SYNTH_UNITS = prach_ingest prach_banks prach_sequencer prach_refgen prach_lane prach_combiner prach_peak prach_canceller prach_report
$(eval $(call stamp,1_synth,design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk flow/config.mk,$(SYNTH_UNITS)))
$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	$(run_synth)

synth: $(BUILD)/1_synth.v

# LAYOUT STAGES
LAYOUT_COMMON = flow/load.tcl flow/config.mk tools/tools.mk $(SYNTH_SDC)

# layout_stage STAGE, INPUT, EXTRA FILES
define layout_stage
$(call stamp,$(1),$(BUILD)/$(2) flow/$(1).tcl $(LAYOUT_COMMON) $(3))
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	$$(call run_layout,$(1))
endef

$(eval $(call layout_stage,2_1_floorplan,1_synth.v,flow/floorplan.py flow/floorplan.toml))
$(eval $(call layout_stage,2_2_macros,2_1_floorplan.odb,))
$(eval $(call layout_stage,2_3_pins,2_2_macros.odb,))
$(eval $(call layout_stage,2_4_pdn,2_3_pins.odb,flow/pdn.tcl))
$(eval $(call layout_stage,2_5_scan,2_4_pdn.odb,))
$(eval $(call layout_stage,3_1_gplace,2_5_scan.odb,))
$(eval $(call layout_stage,3_2_scan_chains,3_1_gplace.odb,))
$(eval $(call layout_stage,3_3_dplace,3_2_scan_chains.odb,tools/hooks/3_3_before_repair.tcl))

floorplan: $(BUILD)/2_5_scan.odb

# PLACED TIMING AND PICTURE
$(eval $(call stamp,3_4_report,$(BUILD)/3_3_dplace.odb flow/3_4_report.tcl tools/hooks/3_4_report.tcl $(LAYOUT_COMMON)))
$(BUILD)/reports/3_4_report.txt: $(BUILD)/stamps/3_4_report
	$(call run_layout,3_4_report)

$(BUILD)/$(DESIGN)_placed.png: $(BUILD)/reports/3_4_report.txt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_3_dplace.def PICTURE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

place: $(BUILD)/reports/3_4_report.txt $(BUILD)/$(DESIGN)_placed.png check-floorplan
	@head -4 $(BUILD)/reports/3_4_report.txt

# CHECKS
check-floorplan: $(BUILD)/3_3_dplace.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_3_dplace.def

# The check must reject a floorplan that breaks the targets, and say why.
check-floorplan-fails:
	@$(PYTHON) scripts/check_floorplan.py tests/cases/bad_floorplan.def > $(BUILD)/bad_floorplan.txt; \
	  status=$$?; cat $(BUILD)/bad_floorplan.txt; \
	  test $$status -eq 1 && grep -q "outline is 1.000:1" $(BUILD)/bad_floorplan.txt \
	    && grep -q "pin clk is not on the north edge" $(BUILD)/bad_floorplan.txt \
	    && echo "the bad floorplan failed, as it must"

# Constraints and taps of the placed design against the sign-off limits.
early: $(BUILD)/3_3_dplace.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_3_dplace.def --out build/signoff/$(DESIGN).early

# Synthesis through placement and scan stitching: a constraint that names nothing, an
# unconstrained endpoint, an illegal macro or an open supply stops it.
flow-ci: check-floorplan check-floorplan-fails

include mk/ci.mk
include mk/signoff.mk
include mk/docs.mk
