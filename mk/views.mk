VIEWS = $(LAYOUT)/views
VIEW_WORK = $(LAYOUT)/views_work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
FINAL_SPEF = $(LAYOUT)/6_1_fill.spef
SIGNOFF_HELPER = /opt/signoff/sdc.tcl
OPEN_TIMER = sta
VIEW_LAYOUT_INPUTS = $(LAYOUT)/6_1_fill.odb $(FINAL_SPEF) $(SIGNOFF_HELPER) $(LAYOUT_COMMON)

# Each mode's models and the input that the mode holds constant
VIEW_MODEL_func = $(DESIGN)
VIEW_MODEL_shift = $(DESIGN)_shift
VIEW_HELD_func = scan_en
VIEW_HELD_shift = rst_n

# Bits 31:28 of a report beat are tied to 0 (interface specification, Reports), so the models
# give them no arcs.
VIEW_CONSTANT_OUTPUTS = m_axis_tdata[28] m_axis_tdata[29] m_axis_tdata[30] m_axis_tdata[31]
VIEW_CONSTANT_ARGUMENT = --constant $(foreach port,$(VIEW_CONSTANT_OUTPUTS),'$(port)')

# Input slew of the accuracy runs, in ps: a point of every model table, near the clock port's own
VIEW_SLEW = 40

# SPEED GRADES
# One layout is handed off at 1.0 GHz and 1.2 GHz. The plain functional constraints are written
# for each grade, at 1000 ps under release 1.2's names and at 833 ps with 1g2 in the name. Shift
# is the same at both grades, and so are the models, which were found equal at both periods.
VIEW_SETS = func 1g2_func shift
VIEW_PERIOD_func = 1000
VIEW_PERIOD_1g2_func = 833
VIEW_GRADE_func = 1.0GHz
VIEW_GRADE_1g2_func = 1.2GHz
VIEW_GRADE_shift = both
VIEW_SET_SPECS = $(foreach set,$(VIEW_SETS),$(set):$(VIEW_PERIOD_$(set)):$(VIEW_GRADE_$(set)))
set_mode = $(lastword $(subst _, ,$(1)))

# Every session of a set or mode gets that set's period, never the flow's own. One without a
# period runs with PERIOD unset, so that constraints which read it fail there.
view_period = $(if $(VIEW_PERIOD_$(1)),PERIOD=$(VIEW_PERIOD_$(1)),env -u PERIOD)

view_libs = $(call corner_libs,$(1)) $(MACRO_LIBS)
each_view = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call $(1),$(mode),$(corner))))
each_set = $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(call $(1),$(set),$(corner))))
model_file = $(VIEWS)/$(VIEW_MODEL_$(1))_$(2).lib
plain_file = $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc
held_model = $(call model_file,$(1),$(2)):$(VIEW_HELD_$(1))
read_back_file = $(VIEW_WORK)/read_back_$(1)_$(2).txt
slack_files = $(VIEW_WORK)/$(1)_$(2).record $(VIEW_WORK)/$(1)_$(2).slacks
slack_run = $(1):$(2):$(VIEW_WORK)/$(1)_$(2).record:$(VIEW_WORK)/$(1)_$(2).slacks
timing_files = $(VIEW_WORK)/block_$(1)_$(2).txt $(VIEW_WORK)/model_$(1)_$(2).txt
timing_run = $(1):$(2):$(VIEW_WORK)/block_$(1)_$(2).txt:$(VIEW_WORK)/model_$(1)_$(2).txt

VIEW_MODELS = $(call each_view,model_file)
VIEW_CONSTRAINTS = $(call each_set,plain_file)
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _layout.v .spef _clock_arrival.txt _port_credit.txt \
  _accuracy.txt) $(VIEW_MODELS) $(VIEW_CONSTRAINTS)
VIEW_READ_BACKS = $(VIEW_WORK)/read_back_models.txt $(call each_set,read_back_file)
VIEW_HELD_ARGUMENT = --held $(foreach mode,$(VIEW_MODES),$(mode):$(VIEW_HELD_$(mode)))

.PHONY: views check-views check-views-fails

# The views are written from the signed layout, so each session loads that layout's folder and
# logs there. A pattern's own value of BUILD does not reach the tools' environment, so every
# session is given it too.
$(VIEWS)/%: private BUILD := $(LAYOUT)
$(VIEW_WORK)/%: private BUILD := $(LAYOUT)

ifneq ($(filter base $(VARIANT),$(SIGNED)),)
$(FINAL_SPEF): $(BUILD)/6_1_fill.odb
	@test -f $@
endif

# COPIES
$(VIEWS)/$(DESIGN).gds: $(LAYOUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS)
	cp $< $@

# ABSTRACT AND NETLIST
# The session loads the layout with the functional constraints, whose period changes nothing here.
$(eval $(call stamp,views_abstract,$(LAYOUT)/6_1_fill.odb flow/views_abstract.tcl $(LAYOUT_COMMON),$(call view_period,func)))
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_layout.v &: $(BUILD)/stamps/views_abstract
	@mkdir -p $(VIEWS)
	@$(call run_layout_script,flow/views_abstract.tcl,views_abstract,BUILD=$(LAYOUT) VIEWS=$(VIEWS) VIEW_NAME=$(DESIGN) \
	  $(call view_period,func)) \
	  || (tail -20 $(BUILD)/logs/views_abstract.log; exit 1)
	@grep "^abstract read back" $(BUILD)/logs/views_abstract.log

# MODEL CONSTRAINTS
# The models' constraints lose their port driving cell, which the model would otherwise add to
# every arc.
$(VIEW_WORK)/timing_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

# view_mode MODE
define view_mode
# TIMING MODELS
# Each corner is written in a session of its own with that corner's libraries alone, because
# with several corners loaded every model takes the slow clock-to-output.
$(call stamp,views_timing_$(1),$(VIEW_LAYOUT_INPUTS) $(VIEW_WORK)/timing_$(1).sdc flow/views_timing.tcl,$(call view_period,$(1)))
$(foreach corner,$(VIEW_CORNERS),$(call model_file,$(1),$(corner))): $(VIEWS)/$(VIEW_MODEL_$(1))_%.lib: \
  $(BUILD)/stamps/views_timing_$(1)
	@mkdir -p $(VIEWS)
	@$$(call run_layout_script,flow/views_timing.tcl,views_timing_$(1)_$$*,BUILD=$(LAYOUT) VIEWS=$(VIEWS) \
	  VIEW_NAME=$(VIEW_MODEL_$(1)) VIEW_CORNER=$$* VIEW_SDC=$(VIEW_WORK)/timing_$(1).sdc VIEW_SPEF=$(FINAL_SPEF) \
	  $(call view_period,$(1))) || (tail -20 $(BUILD)/logs/views_timing_$(1)_$$*.log; exit 1)

# ACCURACY
# The block is timed from the clk port on the layout, and the model in the open timer as the only
# cell of a wrapper, both with the mode's constraints and the same input slew and loads.
$(call stamp,views_accuracy_$(1),$(VIEW_LAYOUT_INPUTS) $(VIEW_WORK)/timing_$(1).sdc flow/views_accuracy.tcl scripts/views_port_timing.tcl,$(VIEW_SLEW) $(call view_period,$(1)))
$(VIEW_WORK)/block_$(1)_%.txt: $(BUILD)/stamps/views_accuracy_$(1)
	@$$(call run_layout_script,flow/views_accuracy.tcl,views_accuracy_$(1)_$$*,BUILD=$(LAYOUT) VIEW_CORNER=$$* \
	  VIEW_SDC=$(VIEW_WORK)/timing_$(1).sdc VIEW_SPEF=$(FINAL_SPEF) VIEW_SLEW=$(VIEW_SLEW) VIEW_RECORD=$$@ \
	  $(call view_period,$(1))) || (tail -20 $(BUILD)/logs/views_accuracy_$(1)_$$*.log; exit 1)

$(VIEW_WORK)/model_$(1)_%.txt: $(VIEWS)/$(VIEW_MODEL_$(1))_%.lib $(VIEW_WORK)/$(DESIGN)_model.v \
  $(VIEW_WORK)/timing_$(1).sdc $(SIGNOFF_HELPER) scripts/views_model_timing.tcl scripts/views_port_timing.tcl
	@VIEW_LIBS="$$(call view_libs,$$*)" VIEW_MODEL=$$< VIEW_WRAPPER=$(VIEW_WORK)/$(DESIGN)_model.v \
	  VIEW_WRAPPER_TOP=$(DESIGN)_model VIEW_SDC=$(VIEW_WORK)/timing_$(1).sdc VIEW_SLEW=$(VIEW_SLEW) VIEW_RECORD=$$@ \
	  $(call view_period,$(1)) $(OPEN_TIMER) -no_splash -exit scripts/views_model_timing.tcl \
	  > $(BUILD)/logs/views_model_$(1)_$$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_model_$(1)_$$*.log; exit 1)
endef

# view_constraints SET
define view_constraints
# PLAIN CONSTRAINTS
# The mode's constraints are read behind the tree, as sign-off reads them, and written again with
# the reference register's arrivals as numbers. A second session times the block with the plain
# file, and its port slacks must equal those of the first.
$(call stamp,views_constraints_$(1),$(VIEW_LAYOUT_INPUTS) constraints/$(call set_mode,$(1)).sdc flow/views_constraints.tcl,$(call view_period,$(1)))
$(VIEWS)/$(DESIGN)_$(1)_%.sdc $(VIEW_WORK)/$(1)_%.record: $(BUILD)/stamps/views_constraints_$(1)
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	@$$(call run_layout_script,flow/views_constraints.tcl,views_constraints_$(1)_$$*,BUILD=$(LAYOUT) VIEW_CORNER=$$* \
	  VIEW_SDC=constraints/$(call set_mode,$(1)).sdc VIEW_SPEF=$(FINAL_SPEF) VIEW_OUT=$(VIEWS)/$(DESIGN)_$(1)_$$*.sdc \
	  VIEW_RECORD=$(VIEW_WORK)/$(1)_$$*.record $(call view_period,$(1))) \
	  || (tail -20 $(BUILD)/logs/views_constraints_$(1)_$$*.log; exit 1)

$(VIEW_WORK)/$(1)_%.slacks: $(VIEWS)/$(DESIGN)_$(1)_%.sdc flow/views_port_slacks.tcl $(LAYOUT_COMMON)
	@$$(call run_layout_script,flow/views_port_slacks.tcl,views_port_slacks_$(1)_$$*,BUILD=$(LAYOUT) VIEW_CORNER=$$* \
	  VIEW_SDC=$$< VIEW_SPEF=$(FINAL_SPEF) VIEW_RECORD=$$@ $(call view_period,$(1))) \
	  || (tail -20 $(BUILD)/logs/views_port_slacks_$(1)_$$*.log; exit 1)

# READ BACK
# Each plain file is read by the open timer alone, with the hand-off netlist and parasitics and
# the corner's libraries.
$(VIEW_WORK)/read_back_$(1)_%.txt: $(VIEWS)/$(DESIGN)_$(1)_%.sdc $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
  $(VIEW_WORK)/$(1)_%.record scripts/views_read_back.py scripts/views_read_back.tcl
	@$(call view_period,$(1)) $(PYTHON) scripts/views_read_back.py sdc $$< --netlist $(VIEWS)/$(DESIGN).v \
	  --spef $(VIEWS)/$(DESIGN).spef --top $(TOP) --held $(VIEW_HELD_$(call set_mode,$(1))) $(VIEW_CONSTANT_ARGUMENT) \
	  --record $(VIEW_WORK)/$(1)_$$*.record --libs $$(call view_libs,$$*) --timer $(OPEN_TIMER) --threads $(THREADS) \
	  --log $$(basename $$@).log > $$@; status=$$$$?; cat $$@; exit $$$$status
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))
$(foreach set,$(VIEW_SETS),$(eval $(call view_constraints,$(set))))

# CLOCK ARRIVALS AND PORT CREDIT
# Each budget's credit is the port's slack less that with common path pessimism removal off, in
# the session that wrote the plain file. A budgeted port without a figure fails the step, unless
# the mode holds it or it is tied.
$(VIEWS)/$(DESIGN)_clock_arrival.txt $(VIEWS)/$(DESIGN)_port_credit.txt &: scripts/views_constraints.py \
  $(call each_set,slack_files)
	$(PYTHON) scripts/views_constraints.py $(call each_set,slack_run) --output $(VIEWS)/$(DESIGN)_clock_arrival.txt \
	  --credit $(VIEWS)/$(DESIGN)_port_credit.txt --sets $(VIEW_SET_SPECS) $(VIEW_HELD_ARGUMENT) $(VIEW_CONSTANT_ARGUMENT)

# MODELS READ BACK
$(VIEW_WORK)/read_back_models.txt: $(VIEW_MODELS) $(VIEW_WORK)/$(DESIGN)_model.v $(VIEWS)/$(DESIGN).v \
  scripts/views_read_back.py scripts/views_read_back.tcl
	@$(PYTHON) scripts/views_read_back.py models $(call each_view,held_model) --netlist $(VIEWS)/$(DESIGN).v \
	  --top $(TOP) --wrapper $(VIEW_WORK)/$(DESIGN)_model.v --wrapper-top $(DESIGN)_model $(VIEW_CONSTANT_ARGUMENT) \
	  --timer $(OPEN_TIMER) --log $(basename $@).log > $@; status=$$?; cat $@; exit $$status

# ACCURACY TABLE
# A model arc more than 5 ps from the block's own fails, unless an --explain entry gives its reason.
$(VIEW_WORK)/$(DESIGN)_model.v: $(VIEWS)/$(DESIGN).v scripts/views_accuracy.py
	@mkdir -p $(VIEW_WORK)
	$(PYTHON) scripts/views_accuracy.py wrapper $< --top $(TOP) --name $(DESIGN)_model --output $@

$(VIEWS)/$(DESIGN)_accuracy.txt: scripts/views_accuracy.py $(call each_view,timing_files)
	$(PYTHON) scripts/views_accuracy.py compare --output $@ $(call each_view,timing_run)

# CHECK
CHECK_VIEWS = $(PYTHON) scripts/check_views.py $(VIEWS) --name $(DESIGN) --top $(TOP) --corners $(VIEW_CORNERS) \
  --modes $(VIEW_MODES) --sets $(VIEW_SET_SPECS) $(VIEW_CONSTANT_ARGUMENT)

views: $(VIEW_FILES) $(VIEW_READ_BACKS)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

# The checks must reject views whose fast corner is slower than the typical one, a timing
# netlist that holds filler cells, constraints that name a port the netlist lacks, a functional
# file at another grade's period, and a port whose credit cannot be measured, and say why.
check-views-fails:
	$(call expect_failure,views,$(PYTHON) scripts/check_views.py tests/cases/views_misordered --name tiny \
	  --top tiny_top --corners $(VIEW_CORNERS) --modes func,^FAIL m_axis_tvalid clock-to-output is not ordered)
	$(call expect_failure,views_netlists,$(PYTHON) scripts/check_views.py tests/cases/views_filler --name tiny \
	  --top tiny_top --corners $(VIEW_CORNERS) --modes func,^FAIL the timing netlist holds 1 filler or tap cells)
	$(call expect_failure,views_read_back,$(PYTHON) scripts/views_read_back.py sdc tests/cases/views_unknown_port.sdc \
	  --netlist tests/cases/views_misordered/tiny.v --top tiny_top --libs $(call view_libs,SS) --timer $(OPEN_TIMER) \
	  --log $(SCRIPT_CASES)/views_read_back.log,^FAIL timer warning: .*s_axis_tkeep)
	$(call expect_failure,views_grades,$(PYTHON) scripts/check_views.py tests/cases/views_grades --name tiny --top tiny_top \
	  --corners SS --modes func --sets func:1000:1.0GHz 1g2_func:833:1.2GHz,^FAIL tiny_func_SS.sdc has a clock period of 833)
	$(call expect_failure,views_credit,$(PYTHON) scripts/views_constraints.py \
	  func:SS:tests/cases/views_credit/func_SS.record:tests/cases/views_credit/func_SS.slacks \
	  --output $(SCRIPT_CASES)/views_credit_arrival.txt --credit $(SCRIPT_CASES)/views_credit_table.txt \
	  --sets func:1000:1.0GHz --held func:scan_en,^FAIL func SS m_last setup: no credit measured)

check-scripts-fail: check-views-fails
