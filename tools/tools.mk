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
# The SRAM views are typical only, so a stage that times several corners reads each of them
# once for every corner, and STA-1140 (a library read again) is let pass. The FF RVT library
# gives XOR2 and XNOR2 a third, non-unate arc that the SS library lacks; the unate arcs stand
# in both, so STA-1122 (an arc passed by) is let pass too. The ASAP7 technology LEF states no
# antenna rule, so the antenna check finds nothing by construction (ANT-9700), and it gives
# M5 and Pad density bounds that no step of the router fills (DRT-9890); metal fill is not
# part of this flow. A buffer that the SRAM clock trim adds on a routed net is timed with its
# own stub estimated until the next extraction (STA-3192).
export LAYOUT_HOOKS = tools/hooks

# The layout tool's hold repair also pads ends that already meet the margin. HOLD_REPAIR = missed
# keeps it to the ends under the margin.
HOLD_REPAIR_OPTIONS = $(if $(filter missed,$(HOLD_REPAIR)),-hold_missed_only)
export HOLD_REPAIR_OPTIONS
LAYOUT_ALLOW = STA-1140,STA-1122,ANT-9700,DRT-9890,STA-3192

# run_layout STAGE
define run_layout
mkdir -p $(BUILD)/logs $(BUILD)/reports
$(LAYOUT_TOOL) --no-guess --allow $(LAYOUT_ALLOW) -threads $(THREADS) -exit -no_splash flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
  || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
endef
include tools/eqcheck.mk

# run_layout_script SCRIPT, LOG, SETTINGS: a report or check of the project's own in the layout
# tool, which ends on the script's own exit status rather than on the stage checks
define run_layout_script
mkdir -p $(BUILD)/logs $(BUILD)/reports
$(3) $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash $(1) > $(BUILD)/logs/$(2).log 2>&1
endef
