# README PICTURE
# The README carries a small copy of the latest layout picture, reduced to a few colours.
README_PICTURE_SOURCE ?= $(LAYOUT)/$(DESIGN)_routed.png

.PHONY: doc-picture doc-picture-compare doc-picture-compare-1-1 doc-picture-compare-1-2
doc-picture: $(README_PICTURE_SOURCE)
	convert $< -resize 800x -colors 48 PNG8:doc/$(DESIGN)_layout.png

# An earlier release's picture, as its release notes committed it, beside the current one.
RELEASE_1_0_PICTURE = 5fe3145
RELEASE_1_1_PICTURE = ed95ba5
RELEASE_1_2_PICTURE = ba493f3
doc-picture-compare: doc/$(DESIGN)_layout.png
	git show $(RELEASE_1_0_PICTURE):doc/$(DESIGN)_layout.png > $(BUILD)/$(DESIGN)_layout_1_0.png
	convert $(BUILD)/$(DESIGN)_layout_1_0.png $< +append -colors 64 PNG8:runs/09_layout_1_0_and_1_1.png

doc-picture-compare-1-1: doc/$(DESIGN)_layout.png
	git show $(RELEASE_1_1_PICTURE):doc/$(DESIGN)_layout.png > $(BUILD)/$(DESIGN)_layout_1_1.png
	convert $(BUILD)/$(DESIGN)_layout_1_1.png $< +append -colors 64 PNG8:runs/12_layout_1_1_and_1_2.png

doc-picture-compare-1-2: doc/$(DESIGN)_layout.png
	git show $(RELEASE_1_2_PICTURE):doc/$(DESIGN)_layout.png > $(BUILD)/$(DESIGN)_layout_1_2.png
	convert $(BUILD)/$(DESIGN)_layout_1_2.png $< +append -colors 64 PNG8:runs/16_layout_1_2_and_2_0.png

# Release 3.0's layout beside release 2.1's, both at the scale of the README picture, so that the
# smaller die shows at its true size.
COMPACT_PICTURE = build/$(DESIGN)_compact/$(DESIGN)_routed.png

.PHONY: doc-picture-compare-3-0
doc-picture-compare-3-0: doc/$(DESIGN)_layout.png $(COMPACT_PICTURE)
	convert $(COMPACT_PICTURE) -resize $$(( 800 * 20493 / 22194 ))x $(BUILD)/$(DESIGN)_layout_3_0.png
	convert doc/$(DESIGN)_layout.png $(BUILD)/$(DESIGN)_layout_3_0.png -gravity south -background black +append \
	  -colors 64 PNG8:runs/21_layout_2_1_and_3_0.png

# INTEGRATION TABLES
# The tables of the integration notes come from the abstract, the final DEF and netlist, the
# routed clock-tree check and the three power runs. LAYOUT and SIGNOFF_OUT point them at another
# layout, and INTEGRATION_RUN names the run that made it, since every table must say so.
INTEGRATION_LEF = $(LAYOUT)/views/$(DESIGN).lef
INTEGRATION_DEF = $(FINAL_DEF)
INTEGRATION_NETLIST = $(FINAL_NETLIST)
INTEGRATION_CLOCKS = $(LAYOUT)/reports/6_2_clock_tree.txt
INTEGRATION_POWER = '1.2 GHz=$(SIGNOFF_OUT)/1g2' --power '1.0 GHz=$(SIGNOFF_OUT)' \
  --drop '1.2 GHz=$(SIGNOFF_OUT)/$(DESIGN)_1g2$(CONFIG_TAG)/report.json' --drop '1.0 GHz=$(SIGNOFF_OUT)/$(DESIGN)$(CONFIG_TAG)/report.json'
INTEGRATION_ACCURACY = $(LAYOUT)/views/$(DESIGN)_accuracy.txt
INTEGRATION_ARRIVAL = $(LAYOUT)/views/$(DESIGN)_clock_arrival.txt
INTEGRATION_RUN =
INTEGRATION_TABLES = doc/integration_tables.rst
INTEGRATION_CASES = tests/cases/integration_tiny

# integration_tables LEF, DEF, NETLIST, CLOCK REPORT, POWER FOLDER, RUN, OUTPUT
integration_tables = $(PYTHON) scripts/integration_tables.py --lef $(1) --tech-lef $(TECH_LEF) --def $(2) \
  --netlist $(3) --clock-report $(4) --power $(5) --run '$(6)' --out $(7)

.PHONY: integration-tables check-integration-tables-fails

integration-tables: $(INTEGRATION_LEF) $(INTEGRATION_DEF) $(INTEGRATION_NETLIST)
	$(call integration_tables,$(INTEGRATION_LEF),$(INTEGRATION_DEF),$(INTEGRATION_NETLIST),$(INTEGRATION_CLOCKS),\
	  $(INTEGRATION_POWER),$(INTEGRATION_RUN),$(INTEGRATION_TABLES)) \
	  --accuracy $(INTEGRATION_ACCURACY) --arrival $(INTEGRATION_ARRIVAL)

# The script must pass on the tiny case, and fail on a pin drawn as a polygon, on a clock report
# cut before its corner table and on missing power reports.
check-integration-tables-fails:
	@mkdir -p $(SCRIPT_CASES)
	$(call integration_tables,$(INTEGRATION_CASES)/tiny.lef,$(INTEGRATION_CASES)/tiny.def,$(INTEGRATION_CASES)/tiny.v,\
	  $(INTEGRATION_CASES)/clock_tree.txt,$(INTEGRATION_CASES),the tiny case,$(SCRIPT_CASES)/integration_tables.rst)
	$(call expect_failure,integration_polygon,$(call integration_tables,$(INTEGRATION_CASES)/polygon_pin.lef,\
	  $(INTEGRATION_CASES)/tiny.def,$(INTEGRATION_CASES)/tiny.v,$(INTEGRATION_CASES)/clock_tree.txt,\
	  $(INTEGRATION_CASES),the tiny case,$(SCRIPT_CASES)/integration_polygon.rst),^FAIL .*POLYGON in a port is not read)
	$(call expect_failure,integration_clock,$(call integration_tables,$(INTEGRATION_CASES)/tiny.lef,\
	  $(INTEGRATION_CASES)/tiny.def,$(INTEGRATION_CASES)/tiny.v,$(INTEGRATION_CASES)/clock_tree_cut.txt,\
	  $(INTEGRATION_CASES),the tiny case,$(SCRIPT_CASES)/integration_clock.rst),^FAIL .*clock_tree_cut.txt: no corner table)
	$(call expect_failure,integration_power,$(call integration_tables,$(INTEGRATION_CASES)/tiny.lef,\
	  $(INTEGRATION_CASES)/tiny.def,$(INTEGRATION_CASES)/tiny.v,$(INTEGRATION_CASES)/clock_tree.txt,\
	  $(INTEGRATION_CASES)/none,the tiny case,$(SCRIPT_CASES)/integration_power.rst),^FAIL idle: cannot read)
	$(call expect_failure,integration_drop,$(call integration_tables,$(INTEGRATION_CASES)/tiny.lef,\
	  $(INTEGRATION_CASES)/tiny.def,$(INTEGRATION_CASES)/tiny.v,$(INTEGRATION_CASES)/clock_tree.txt,\
	  $(INTEGRATION_CASES) --drop 'grade=$(POWER_CASES)/full.json',the tiny case,\
	  $(SCRIPT_CASES)/integration_drop.rst),^FAIL grade: the drop check did not pass)

check-scripts-fail: check-integration-tables-fails
