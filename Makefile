DESIGN = prach
THREADS = 8

# PRODUCTS
# VARIANT = compact builds the compact derivative of release 3.0 in its own folder, from the
# settings in flow/compact/ (mk/compact.mk). Without it, make builds release 2.1.
VARIANT =
BUILD = build/$(DESIGN)$(if $(VARIANT),_$(VARIANT))

# The layout is closed at the faster grade's period (ps) and judged at both.
PERIOD = 833

# SIGNED LAYOUT
# Sign-off, the project's own checks and the views judge release 2.1's layout, which is the
# base's with the metal-only fix ECO 1 (SIGNED = eco1, built in its own folder). SIGNED = base
# judges the base's layout with the base's configurations. A derivative signs its own layout.
SIGNED = $(if $(VARIANT),$(VARIANT),eco1)
LAYOUT := $(if $(filter base $(VARIANT),$(SIGNED)),$(BUILD),$(BUILD)_$(SIGNED))
CONFIG_TAG := $(if $(filter base,$(SIGNED)),,_$(SIGNED))
PYTHON = python3
FLOW_HOME ?= /opt/orfs/flow

# Inputs that a derivative replaces with its own
DESIGN_JSON = design.json
FLOORPLAN_SETTINGS = flow/floorplan.toml
PDN_SCRIPT = flow/pdn.tcl
FLOORPLAN_LIMITS = signoff/$(DESIGN).limits.toml
UTILIZATION_TARGET = 0.53

include flow/config.mk
ifneq ($(VARIANT),)
include flow/$(VARIANT)/config.mk
endif
include tools/tools.mk

# The RTL file list and top come from design.json.
include $(BUILD)/design.mk
$(BUILD)/design.mk: $(DESIGN_JSON) flow/design.py
	@mkdir -p $(BUILD)
	$(PYTHON) flow/design.py $(DESIGN_JSON) > $@

export BUILD TOP THREADS PERIOD PYTHON FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS
export DONT_USE_CELLS LAYOUT_DONT_USE SITE TAP_CELL SYNTH_EFFORT SYNTH_UNITS RTL_INCLUDES RTL_DEFINES
export PLACE_DENSITY PLACE_SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS FLOORPLAN_SETTINGS PDN_SCRIPT
export HOLD_REPAIR HOLD_ECO_MARGIN HOLD_ECO_SETUP_MARGIN EXTRACTED_BUDGETS
export SDC = $(SYNTH_SDC)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final gds early flow-ci check-floorplan check-floorplan-fails \
  check-clock-tree check-routed-clock-tree check-clock-tree-fails FORCE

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
$(eval $(call stamp,1_synth,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk flow/config.mk,$(SYNTH_UNITS) PERIOD=$(PERIOD)))
$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	$(run_synth)

synth: $(BUILD)/1_synth.v

# LAYOUT STAGES
LAYOUT_COMMON = flow/load.tcl flow/config.mk $(if $(VARIANT),flow/$(VARIANT)/config.mk) tools/tools.mk $(SYNTH_SDC)

# layout_stage STAGE, INPUT, EXTRA FILES
define layout_stage
$(call stamp,$(1),$(BUILD)/$(2) flow/$(1).tcl $(LAYOUT_COMMON) $(3),PERIOD=$(PERIOD))
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	$$(call run_layout,$(1))
endef

$(eval $(call layout_stage,2_1_floorplan,1_synth.v,flow/floorplan.py $(FLOORPLAN_SETTINGS)))
# The macro, pin and grid stages read the floorplan's geometry, which the floorplan stage writes
# beside its database.
$(BUILD)/floorplan_geometry.tcl: $(BUILD)/2_1_floorplan.odb
	@test -f $@

$(eval $(call layout_stage,2_2_macros,2_1_floorplan.odb,$(BUILD)/floorplan_geometry.tcl))
$(eval $(call layout_stage,2_3_pins,2_2_macros.odb,$(BUILD)/floorplan_geometry.tcl))
$(eval $(call layout_stage,2_4_pdn,2_3_pins.odb,$(PDN_SCRIPT) $(BUILD)/floorplan_geometry.tcl))
$(eval $(call layout_stage,2_5_scan,2_4_pdn.odb,))
$(eval $(call layout_stage,3_1_gplace,2_5_scan.odb,))
$(eval $(call layout_stage,3_2_scan_chains,3_1_gplace.odb,))
$(eval $(call layout_stage,3_3_dplace,3_2_scan_chains.odb,flow/spares.tcl tools/hooks/3_3_before_repair.tcl))

floorplan: $(BUILD)/2_5_scan.odb

# CLOCK TREE
# The tree's stages time the typical corner too. Clocks route on M4 and up, away from the
# crowded lower layers.
TYPICAL_LIBS = $(call corner_libs,TT)
MIN_CLOCK_LAYER = M4
export TYPICAL_LIBS MIN_CLOCK_LAYER

$(eval $(call layout_stage,4_1_cts,3_3_dplace.odb,flow/macro_clocks.tcl flow/scan_order.tcl))

# STAGE TIMING
# Setup at SS and hold at FF in each mode, on the wires that the stage has.
# stage_reports STAGE, WIRES
define stage_reports
$(BUILD)/reports/$(1)_func.txt $(BUILD)/reports/$(1)_shift.txt: $(BUILD)/reports/$(1)_%.txt: $(BUILD)/$(1).odb flow/timing_report.tcl constraints/%.sdc
	$$(call run_layout_script,flow/timing_report.tcl,$(1)_$$*_report,REPORT_STAGE=$(1) REPORT_MODE=$$* REPORT_WIRES=$(2)) \
	  || (tail -20 $(BUILD)/logs/$(1)_$$*_report.log; exit 1)
	@head -4 $$@
endef

$(eval $(call stage_reports,4_1_cts,placement))

# SETUP ENDPOINTS
# Every endpoint under the slack (ps) at SS in functional mode, with its worst path's startpoint.
ENDPOINT_SLACK = 0
stage_wires = $(if $(filter 5_1_grt,$(1)),global_route,$(if $(filter 3_% 4_%,$(1)),placement,extracted))

$(BUILD)/reports/%_endpoints.tsv: $(BUILD)/%.odb flow/endpoint_slacks.tcl constraints/func.sdc
	$(call run_layout_script,flow/endpoint_slacks.tcl,$*_endpoints,REPORT_STAGE=$* \
	  REPORT_WIRES=$(call stage_wires,$*) REPORT_SLACK=$(ENDPOINT_SLACK) REPORT_FILE=$@) \
	  || (tail -20 $(BUILD)/logs/$*_endpoints.log; exit 1)

# CLOCK TREE CHECK
# Insertion and skew at every corner, and each SRAM's offset against its launching registers.
# clock_check DEF, SPEF, SDC, REPORT
clock_check = $(call run_layout_script,scripts/clock_tree.tcl,$(notdir $(basename $(4))),\
  CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(3) CLOCK_REPORT=$(4))

check-clock-tree: $(BUILD)/4_1_cts.odb
	@$(call clock_check,$(BUILD)/4_1_cts.def,,$(SDC),$(BUILD)/reports/4_2_clock_tree.txt); \
	  status=$$?; cat $(BUILD)/reports/4_2_clock_tree.txt; exit $$status

check-routed-clock-tree: private BUILD := $(LAYOUT)
check-routed-clock-tree: $(LAYOUT)/6_final.def $(LAYOUT)/6_1_fill.spef
	@$(call clock_check,$(BUILD)/6_final.def,$(BUILD)/6_1_fill.spef,$(SDC),$(BUILD)/reports/6_2_clock_tree.txt); \
	  status=$$?; cat $(BUILD)/reports/6_2_clock_tree.txt; exit $$status

# The check must reject a tree whose SRAM is clocked after its registers, and whose SRAM clock
# pin hangs on the tree with no gate of its own, and say why.
check-clock-tree-fails:
	@$(call clock_check,tests/cases/bad_clock_tree.def,,tests/cases/bad_clock_tree.sdc,$(BUILD)/bad_clock_tree.txt) > /dev/null; \
	  status=$$?; cat $(BUILD)/bad_clock_tree.txt; \
	  test $$status -eq 1 && grep -q "u_ram/clk is -.* ps ahead of its launching registers" $(BUILD)/bad_clock_tree.txt \
	    && grep -q "u_ram/clk is not driven by a clock gate of its own" $(BUILD)/bad_clock_tree.txt \
	    && echo "the bad clock tree failed, as it must"

cts: $(BUILD)/4_1_cts.odb $(BUILD)/reports/4_1_cts_func.txt $(BUILD)/reports/4_1_cts_shift.txt

# ROUTING
$(eval $(call layout_stage,5_1_grt,4_1_cts.odb,))
$(eval $(call stage_reports,5_1_grt,global_route))

$(eval $(call layout_stage,5_2_drt,5_1_grt.odb,))
$(eval $(call stage_reports,5_2_drt,extracted))

# The SRAM branches are sized again on the extracted wires of the route.
$(eval $(call layout_stage,5_3_trim,5_2_drt.odb,flow/macro_clocks.tcl))
$(eval $(call stage_reports,5_3_trim,extracted))

# Endpoints near the clock on the extracted wires take low-threshold cells of the same
# footprint, which leaves every place and wire as routed.
$(eval $(call layout_stage,5_4_setup,5_3_trim.odb,))

# Endpoints under the hold margin on the extracted wires take hold buffers, and only their nets
# are routed again.
$(eval $(call layout_stage,5_5_hold,5_4_setup.odb,))

# CONGESTION MAP
# Usage over capacity of the global route in every gcell, the worse of its two directions, with
# the macros outlined and the gcells over capacity ringed.
$(BUILD)/reports/5_1_congestion.tsv: $(BUILD)/5_1_grt.odb flow/congestion_map.tcl
	$(call run_layout_script,flow/congestion_map.tcl,5_1_congestion_map,CONGESTION_STAGE=5_1_grt CONGESTION_FILE=$@) \
	  || (tail -20 $(BUILD)/logs/5_1_congestion_map.log; exit 1)

$(BUILD)/reports/5_1_congestion.png: $(BUILD)/reports/5_1_congestion.tsv scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $< $(BUILD)/5_1_grt.def --lef $(MACRO_LEFS) \
	  --title '$(DESIGN)$(if $(VARIANT), $(VARIANT)) global route (5_1_grt)' -o $@

route: $(BUILD)/5_1_grt.odb $(BUILD)/reports/5_1_grt_func.txt $(BUILD)/reports/5_1_grt_shift.txt \
  $(BUILD)/5_2_drt.odb $(BUILD)/reports/5_2_drt_func.txt $(BUILD)/reports/5_2_drt_shift.txt \
  $(BUILD)/5_3_trim.odb $(BUILD)/reports/5_3_trim_func.txt $(BUILD)/reports/5_3_trim_shift.txt \
  $(BUILD)/5_4_setup.odb $(BUILD)/5_5_hold.odb

# FILL AND FINAL LAYOUT
$(eval $(call layout_stage,6_1_fill,5_5_hold.odb,))
$(eval $(call stage_reports,6_1_fill,extracted))

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_1_fill.odb
	@test -f $@

$(BUILD)/$(DESIGN)_routed.png: $(BUILD)/6_final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$@ \
	  openroad -exit -no_splash flow/route_picture.tcl > $(BUILD)/logs/route_picture.log 2>&1

final: cts route $(BUILD)/6_final.def $(BUILD)/reports/6_1_fill_func.txt $(BUILD)/reports/6_1_fill_shift.txt \
  $(BUILD)/$(DESIGN)_routed.png

# GDS
# The cells' layouts merge into the final DEF with the platform's layer map. The SRAM views
# have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(BUILD)/6_final.def $@ --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/logs/6_final_gds.log 2>&1 || (cat $(BUILD)/logs/6_final_gds.log; exit 1)

gds: $(BUILD)/6_final.gds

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
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_3_dplace.def --floorplan $(FLOORPLAN_SETTINGS) --limits $(FLOORPLAN_LIMITS) \
	  --utilization $(UTILIZATION_TARGET)

# The check must reject a floorplan that breaks the targets, and say why.
check-floorplan-fails:
	@$(PYTHON) scripts/check_floorplan.py tests/cases/bad_floorplan.def > $(BUILD)/bad_floorplan.txt; \
	  status=$$?; cat $(BUILD)/bad_floorplan.txt; \
	  test $$status -eq 1 && grep -q "outline is 1.000:1" $(BUILD)/bad_floorplan.txt \
	    && grep -q "pin clk is not on the north edge" $(BUILD)/bad_floorplan.txt \
	    && echo "the bad floorplan failed, as it must"

# Constraints and taps of the placed design against the sign-off limits.
early: $(BUILD)/3_3_dplace.odb $(RTL_COPY)/design.json
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_3_dplace.def --out build/signoff/$(DESIGN).early

# Synthesis through placement and scan stitching: a constraint that names nothing, an
# unconstrained endpoint, an illegal macro or an open supply stops it.
flow-ci: check-floorplan check-floorplan-fails

include mk/eco.mk
include mk/compact.mk
include mk/ci.mk
include mk/signoff.mk
include mk/docs.mk
include mk/views.mk
