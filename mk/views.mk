VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF
FUNCTIONAL_SDC = constraints/func.sdc
FINAL_SPEF = $(BUILD)/6_1_fill.spef
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef .sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

.PHONY: views check-views check-views-fails

$(FINAL_SPEF): $(BUILD)/6_1_fill.odb
	@test -f $@

# COPIES
$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).sdc: $(FUNCTIONAL_SDC)
	@mkdir -p $(VIEWS)
	cp $< $@

# ABSTRACT AND NETLIST
$(eval $(call stamp,views_abstract,$(BUILD)/6_1_fill.odb flow/views_abstract.tcl $(LAYOUT_COMMON)))
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(BUILD)/stamps/views_abstract
	@mkdir -p $(VIEWS)
	@$(call run_layout_script,flow/views_abstract.tcl,views_abstract,VIEWS=$(VIEWS) VIEW_NAME=$(DESIGN)) \
	  || (tail -20 $(BUILD)/logs/views_abstract.log; exit 1)
	@grep "^abstract read back" $(BUILD)/logs/views_abstract.log

# TIMING MODELS
# Each corner is written in a session of its own with that corner's libraries alone, because
# with several corners loaded every model takes the slow clock-to-output. The constraints lose
# their port driving cell, which the model would otherwise add to every arc.
$(BUILD)/views_timing.sdc: $(FUNCTIONAL_SDC)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

$(eval $(call stamp,views_timing,$(BUILD)/6_1_fill.odb $(FINAL_SPEF) $(BUILD)/views_timing.sdc flow/views_timing.tcl $(LAYOUT_COMMON)))
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/stamps/views_timing
	@mkdir -p $(VIEWS)
	@$(call run_layout_script,flow/views_timing.tcl,views_timing_$*,VIEWS=$(VIEWS) VIEW_NAME=$(DESIGN) \
	  VIEW_CORNER=$* VIEW_SDC=$(BUILD)/views_timing.sdc VIEW_SPEF=$(FINAL_SPEF)) \
	  || (tail -20 $(BUILD)/logs/views_timing_$*.log; exit 1)

# CHECK
views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py $(VIEWS) --name $(DESIGN) --top $(TOP) --corners $(VIEW_CORNERS)

check-views:
	$(PYTHON) scripts/check_views.py $(VIEWS) --name $(DESIGN) --top $(TOP) --corners $(VIEW_CORNERS)

# The check must reject views whose fast corner is slower than the typical one, and say why.
check-views-fails:
	$(call expect_failure,views,$(PYTHON) scripts/check_views.py tests/cases/views_misordered --name tiny \
	  --top tiny_top --corners $(VIEW_CORNERS),^FAIL m_axis_tvalid clock-to-output is not ordered)

check-scripts-fail: check-views-fails
