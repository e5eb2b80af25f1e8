# COMPACT DERIVATIVE
# Release 3.0 is release 2.1's function, pins and memories on a smaller outline, laid out anew.
# Its RTL is the frozen RTL with ECO 1's patches and the shift checks, applied to a copy in its own
# folder, and every stage runs with VARIANT = compact (flow/compact/config.mk). Release 2.1's
# inputs stay as they are.
COMPACT_MAKE = $(MAKE) --no-print-directory VARIANT=compact

.PHONY: compact compact-place compact-route signoff-compact views-compact

ifeq ($(VARIANT),compact)
# The deck samples 294 windows of the smaller die, 21 by 14.
DRC_GRID = 21 14
DRC_SEEDS = $(shell seq 1 40)

COMPACT_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(CHECK_PATCHES)

$(eval $(call stamp,rtl,design.json $(FROZEN_RTL_FILES) $(COMPACT_PATCHES),))
$(BUILD)/design.json: $(BUILD)/stamps/rtl
	$(call rtl_copy,$(BUILD),$(COMPACT_PATCHES))
else
compact-place:
	$(COMPACT_MAKE) place

compact-route:
	$(COMPACT_MAKE) route

compact:
	$(COMPACT_MAKE) final gds

signoff-compact:
	$(COMPACT_MAKE) final gds
	$(COMPACT_MAKE) signoff

views-compact:
	$(COMPACT_MAKE) views

# FLOORPLAN TRIALS
# A trial lays the derivative out to global route in build/compact_NAME with the floorplan
# runs/20_trials/NAME.toml, and TRIAL_SETTINGS for any other setting (PDN_SCRIPT=runs/20_trials/
# pdn_t5.tcl for trial t5). It reuses the derivative's synthesized netlist. Its placed picture and
# congestion map go side by side into runs/20_trials/NAME.png.
TRIAL = t7
TRIAL_SETTINGS =
TRIAL_BUILD = build/compact_$(TRIAL)
TRIAL_MAKE = $(COMPACT_MAKE) BUILD=$(TRIAL_BUILD) DESIGN_JSON=build/prach_compact/design.json \
  FLOORPLAN_SETTINGS=runs/20_trials/$(TRIAL).toml $(TRIAL_SETTINGS)

.PHONY: compact-trial
compact-trial:
	$(COMPACT_MAKE) build/prach_compact/1_synth.v
	mkdir -p $(TRIAL_BUILD)/stamps
	cp -p build/prach_compact/1_synth.v build/prach_compact/design.mk $(TRIAL_BUILD)/
	cp -p build/prach_compact/stamps/1_synth $(TRIAL_BUILD)/stamps/
	$(TRIAL_MAKE) place
	$(TRIAL_MAKE) $(TRIAL_BUILD)/reports/4_1_cts_func.txt $(TRIAL_BUILD)/reports/5_1_grt_func.txt \
	  $(TRIAL_BUILD)/reports/5_1_congestion.png
	convert \( $(TRIAL_BUILD)/$(DESIGN)_placed.png -resize 560x \) \( $(TRIAL_BUILD)/reports/5_1_congestion.png \
	  -resize x382 \) +append -colors 64 PNG8:runs/20_trials/$(TRIAL).png
endif
