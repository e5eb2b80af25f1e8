# Synthesis runs gatesyn and every layout stage runs laypnr; the stages themselves are
# the flow's own OpenROAD scripts in flow/.
SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr

define run_synth
mkdir -p $(BUILD)/logs $(BUILD)/reports
$(SYNTH_TOOL) tools/synth.tcl $(BUILD)/1_synth.v $(BUILD)/reports $(TOP) $(SYNTH_SDC) $(RTL_FILES) \
  > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
grep -h "FLOW-040\|FLOW-042" $(BUILD)/logs/1_synth.log || true
endef

# Under --no-guess a stage stops at a constraint that names nothing and at anything that is
# dropped or guessed, and it ends with the tool's checks of placement, grid and timing.
export LAYOUT_HOOKS = tools/hooks

# run_layout STAGE
define run_layout
mkdir -p $(BUILD)/logs $(BUILD)/reports
$(LAYOUT_TOOL) --no-guess -threads $(THREADS) -exit -no_splash flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
  || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
endef
include tools/eqcheck.mk
