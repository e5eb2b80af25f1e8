include tools/sim.mk

SIGNOFF_OUT = build/signoff/$(SIGNED)
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SCRIPT_CASES = $(SIGNOFF_OUT)/cases

# The sign-off configuration reads the final DEF; the netlist is written from the same database.
FINAL_DEF = $(LAYOUT)/6_final.def
FINAL_NETLIST = $(LAYOUT)/6_final.v
SYNTH_NETLIST = $(LAYOUT)/1_synth.v
# The configuration reads the RTL from the layout's own patched copy (design.json).
SIGNOFF_INPUTS = $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT)/6_final.gds $(LAYOUT)/design.json

CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = sim/fakeram_256x64.v sim/fakeregfile_128x64.v
POWER_RUNS = workload halfload idle

.PHONY: signoff signoff-run signoff-power $(addprefix signoff-power-,$(POWER_RUNS))
.PHONY: check-scan check-four-state check-vt-share check-utilization check-power-ratios check-scripts-fail \
  check-final-equivalence equivalence-case check-equivalence-fails report-hold-buffers report-worst-paths \
  report-macro-power check-macro-power-fails report-gate-enables check-gate-enables-fails report-threshold-power \
  check-scan-macro-clocks check-scan-macro-clocks-fails

# SPEED GRADES
# One layout is judged at two clocks, 1.0 GHz (signoff/prach_eco1.toml, or signoff/prach.toml for
# the base) and 1.2 GHz (signoff/prach_1g2_eco1.toml, or signoff/prach_1g2.toml). GRADE picks the
# configuration of the steps that depend on the period, and GRADE_OUT its folder. The flow's own
# PERIOD stays as it is, so that no layout stage is redone for a grade.
GRADES = $(DESIGN)$(CONFIG_TAG) $(DESIGN)_1g2$(CONFIG_TAG)
GRADE = $(DESIGN)$(CONFIG_TAG)
GRADE_PERIOD = $(if $(findstring _1g2,$(GRADE)),833,1000)
GRADE_OUT = $(if $(findstring _1g2,$(GRADE)),$(SIGNOFF_OUT)/1g2,$(SIGNOFF_OUT))
GRADE_BENCH = $(if $(findstring _1g2,$(GRADE)), +period_ns=0.833)

# WHOLE RUN
# Only SIGNOFF PASS passes. OPEN exits 0, but leaves misses on the pending list.
signoff-run: $(SIGNOFF_INPUTS)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(GRADE).toml -D build=$(LAYOUT) -j $(THREADS) --out $(SIGNOFF_OUT)/$(GRADE) > $(SIGNOFF_OUT)/$(GRADE).txt 2>&1; \
	  status=$$?; tail -n 40 $(SIGNOFF_OUT)/$(GRADE).txt; \
	  test $$status -eq 0 && tail -n 1 $(SIGNOFF_OUT)/$(GRADE).txt | grep -q "^SIGNOFF PASS"

# DRC DRAWS
# The deck checks a fifth of the die's windows in each run. Further draws with other seeds, each
# in its own folder, run side by side (make -j), and the windows of all draws and of the whole
# run are tallied. Every draw must pass. On release 2.0's layout the first 33 seeds, with the
# whole run's own draw, covered 312 of the 345 windows. On release 2.1's the draws also must
# reach every window that holds a difference from the base.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 16 20 21 23 25 28 31 37 49 51 53 58 62 64 79 81 85 87 98 101 102 \
  103 104 105 106 107 108 109 110 111 112 113 114 115 116 117 118 119 120 121 122 123 124 125 126 127 128
DRC_THREADS = 4
# The deck's windows, columns by rows, on release 2.1's die (the derivative sets its own)
DRC_GRID ?= 23 15
DRC_DRAWS = $(SIGNOFF_OUT)/drc_draws

.PHONY: drc-draws
$(addprefix $(DRC_DRAWS)/seed_,$(DRC_SEEDS)): $(DRC_DRAWS)/seed_%: $(LAYOUT)/6_final.gds $(FINAL_DEF) $(LAYOUT)/design.json
	@mkdir -p $(DRC_DRAWS)
	signoff run signoff/$(DESIGN)$(CONFIG_TAG).toml -D build=$(LAYOUT) --only drc --seed $* -j $(DRC_THREADS) --out $@ > $@.txt 2>&1; \
	  status=$$?; tail -n 3 $@.txt; test $$status -eq 0 && tail -n 1 $@.txt | grep -q "^SIGNOFF PARTIAL"

drc-draws: $(addprefix $(DRC_DRAWS)/seed_,$(DRC_SEEDS)) | $(if $(filter eco1,$(SIGNED)),$(LAYOUT)/reports/masks.txt)
	@$(PYTHON) scripts/drc_coverage.py $(SIGNOFF_OUT)/$(DESIGN)$(CONFIG_TAG) $^ --def $(FINAL_DEF) --grid $(DRC_GRID) \
	  $(if $(filter eco1,$(SIGNED)),--required $(LAYOUT)/reports/eco_windows.txt --unreached $(DRC_UNREACHED)) \
	  > $(SIGNOFF_OUT)/drc_coverage.txt; status=$$?; cat $(SIGNOFF_OUT)/drc_coverage.txt; exit $$status

# WINDOWS THAT NO DRAW REACHED
# Where the draws leave a window that holds the fix's wires, the project's own stand-in clips that
# window out of the base's GDS and the fix's, runs the flow's deck on both, and fails on any marker
# that the fix's clip alone has, and on any marker of a rule that no passing draw lists outside
# the SRAMs' abstracts (scripts/drc_windows.py). It is no sign-off: the record names it as such.
# The bad case puts a lone M2 square into the fix's clip.
DRC_UNREACHED = $(SIGNOFF_OUT)/drc_unreached.txt
DRC_WINDOWS_ARGS = $(BUILD)/6_final.gds $(LAYOUT)/6_final.gds --def $(FINAL_DEF) --windows $(DRC_UNREACHED) \
  --draws $(SIGNOFF_OUT)/$(DESIGN)$(CONFIG_TAG) $(addprefix $(DRC_DRAWS)/seed_,$(DRC_SEEDS)) \
  --black-boxes $(MACRO_LEFS) --deck $(PLATFORM_DIR)/drc/asap7.lydrc

.PHONY: drc-windows check-drc-windows-fails
drc-windows: $(BUILD)/6_final.gds $(LAYOUT)/6_final.gds scripts/drc_windows.py
	@test -f $(DRC_UNREACHED) || (echo "FAIL $(DRC_UNREACHED) is missing: run make drc-draws first"; exit 1)
	$(PYTHON) scripts/drc_windows.py $(DRC_WINDOWS_ARGS) --out $(SIGNOFF_OUT)/drc_windows \
	  > $(SIGNOFF_OUT)/drc_windows.txt; status=$$?; cat $(SIGNOFF_OUT)/drc_windows.txt; exit $$status

check-drc-windows-fails: $(BUILD)/6_final.gds $(LAYOUT)/6_final.gds scripts/drc_windows.py
	@test -f $(DRC_UNREACHED) || (echo "FAIL $(DRC_UNREACHED) is missing: run make drc-draws first"; exit 1)
	$(call expect_failure,drc_windows,$(PYTHON) scripts/drc_windows.py $(DRC_WINDOWS_ARGS) \
	  --out $(SIGNOFF_OUT)/drc_windows_bad --inject,is in the fix's clip only)

# SRAM STRAP SPACING
# No M4 shape may come within the deck's M4.S.2 spacing of a supply grid pad on an SRAM, over
# the whole die. Release 2.1's base has 18 such places, where pin wires end 39 nm from the VSS
# pads at the west edges of u_set_b_1 and u_set_b_3, so the bad case runs on that layout. Its
# files are named outright, because BUILD moves with the variant, and are no prerequisites, so
# that the bad case never rebuilds release 2.1: it runs where release 2.1's layout is built.
STRAP_SPACING_ARGS = --lef $(TECH_LEF) $(MACRO_LEFS) --deck $(PLATFORM_DIR)/drc/asap7.lydrc
STRAP_BAD_LAYOUT = build/$(DESIGN)

.PHONY: check-strap-spacing check-strap-spacing-fails
check-strap-spacing: $(LAYOUT)/6_final.gds $(FINAL_DEF) scripts/sram_strap_spacing.py
	$(PYTHON) scripts/sram_strap_spacing.py $(LAYOUT)/6_final.gds $(FINAL_DEF) $(STRAP_SPACING_ARGS)

check-strap-spacing-fails: scripts/sram_strap_spacing.py
	$(call expect_failure,strap_spacing,$(PYTHON) scripts/sram_strap_spacing.py $(STRAP_BAD_LAYOUT)/6_final.gds \
	  $(STRAP_BAD_LAYOUT)/6_final.def $(STRAP_SPACING_ARGS),^FAIL 18 places where M4 comes within 40 nm)

# POWER RUNS
$(addprefix signoff-power-,$(POWER_RUNS)): signoff-power-%: $(SIGNOFF_INPUTS)
	@mkdir -p $(GRADE_OUT)
	signoff run signoff/$(GRADE).toml -D build=$(LAYOUT) --only power -D 'workload=test=$*$(GRADE_BENCH)' -j $(THREADS) --out $(GRADE_OUT)/power_$* \
	  > $(GRADE_OUT)/power_$*.txt 2>&1; status=$$?; tail -n 15 $(GRADE_OUT)/power_$*.txt; exit $$status

# The runs go one after another, because each simulates the whole netlist.
signoff-power:
	@status=0; for run in $(POWER_RUNS); do $(MAKE) --no-print-directory signoff-power-$$run || status=1; done; exit $$status

check-power-ratios:
	$(PYTHON) scripts/power_ratios.py --full $(GRADE_OUT)/power_workload/report.json \
	  --half $(GRADE_OUT)/power_halfload/report.json --idle $(GRADE_OUT)/power_idle/report.json

# Macro and standard-cell power at each load, with a check that every macro clock pin rises only
# on the cycles where its port is accessed. MACRO_POWER_BASE names another sign-off folder whose
# three power runs are set beside these.
MACRO_POWER_BASE =

report-macro-power:
	$(PYTHON) scripts/macro_power.py --idle $(GRADE_OUT)/power_idle --half $(GRADE_OUT)/power_halfload \
	  --full $(GRADE_OUT)/power_workload --check-pulses --out $(GRADE_OUT)/macro_power.rst \
	  $(if $(MACRO_POWER_BASE),--base-idle $(MACRO_POWER_BASE)/power_idle \
	  --base-half $(MACRO_POWER_BASE)/power_halfload --base-full $(MACRO_POWER_BASE)/power_workload)

# Power at each load for both grades, by threshold and by unit. THRESHOLD_BASE names another
# sign-off folder whose three power runs stand beside them as the base release.
THRESHOLD_BASE =
power_set = '$(1):$(2)/power_idle:$(2)/power_halfload:$(2)/power_workload'

report-threshold-power:
	$(PYTHON) scripts/threshold_power.py --run $(call power_set,1.2 GHz,$(SIGNOFF_OUT)/1g2) \
	  --run $(call power_set,1.0 GHz,$(SIGNOFF_OUT)) \
	  $(if $(THRESHOLD_BASE),--base $(call power_set,release 1.2,$(THRESHOLD_BASE))) --out $(SIGNOFF_OUT)/threshold_power.rst

# OWN SCRIPTS
check-scan: $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift.py $< --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --work $(SIGNOFF_OUT)/scan --simulator "$(call simulate,prach_scan_tb,1)"

# MACRO CLOCKS IN SCAN SHIFT
# No macro clock pin may rise while scan_en is high, and one capture edge must clock exactly the
# macros whose enable register holds a 1.
SCAN_MACRO_NETLIST = $(FINAL_NETLIST)

# scan_macro_clocks NETLIST, WORK
scan_macro_clocks = $(PYTHON) scripts/scan_macro_clocks.py $(1) --cell-models $(CELL_MODELS) \
  --macro-models $(MACRO_MODELS) --work $(2) --simulator "$(call simulate,prach_scan_macro_tb,1)"

check-scan-macro-clocks: $(SCAN_MACRO_NETLIST)
	$(call scan_macro_clocks,$<,$(SIGNOFF_OUT)/scan_macro_clocks)

# The base's final netlist has macro clock gates that scan_en does not hold shut, so the check
# must fail there on edges in shift alone.
SCAN_WEAK_NETLIST = $(BUILD)/6_final.v
SCAN_WEAK_OUT = $(SIGNOFF_OUT)/scan_macro_weak

check-scan-macro-clocks-fails: $(SCAN_WEAK_NETLIST)
	@mkdir -p $(SCAN_WEAK_OUT)
	@$(call scan_macro_clocks,$(SCAN_WEAK_NETLIST),$(SCAN_WEAK_OUT)) > $(SCAN_WEAK_OUT)/result.txt 2>&1; \
	  status=$$?; cat $(SCAN_WEAK_OUT)/result.txt; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL .*: [1-9][0-9]* rising edges in scan shift" $(SCAN_WEAK_OUT)/result.txt \
	    && ! grep -q "^FAIL .* at capture" $(SCAN_WEAK_OUT)/result.txt; then \
	    echo "scan_macro_clocks: failed on the netlist before the fix, as it must"; \
	  else \
	    echo "scan_macro_clocks: did not fail on the netlist before the fix as it must"; exit 1; \
	  fi

check-four-state:
	$(PYTHON) scripts/four_state.py --models $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) \
	  --work $(SIGNOFF_OUT)/fourstate --simulator "$(call simulate,prach_fourstate_tb,1)"

check-vt-share: $(FINAL_NETLIST)
	$(PYTHON) scripts/vt_share.py $<

# The netlist that is handed off is proved equal to the RTL in two steps, scan shift held off
# and scan_out left out: the placed netlist against the RTL, as in CI, and the final netlist
# against the placed one, register by register. The direct proof of the final netlist against
# the RTL ends without an answer, because its search finds no relation between the registers
# within the budget. An undecided proof fails.
# A derivative's RTL is already the patched copy, so its proof is the base's.
ifneq ($(filter base $(VARIANT),$(SIGNED)),)
check-final-equivalence: equivalence $(FINAL_NETLIST) $(BUILD)/3_5_placed.v
	$(call run_netlist_equivalence,$(SIGNOFF_OUT)/equivalence,$(BUILD)/3_5_placed.v,$(FINAL_NETLIST),scan_out,scan_en)
else
# The fix's netlist is proved against its patched RTL in the same two steps: the base's placed
# netlist against the patched RTL, and the fix's final netlist against that placed netlist.
# With scan_en held at 0 the patches change no function, so the first proof is the base's own
# against the new reference.
check-final-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
check-final-equivalence: $(ECO_BUILD)/design.json $(BUILD)/3_5_placed.v $(BUILD)/1_synth.v $(FINAL_NETLIST)
	$(call run_equivalence,$(SIGNOFF_OUT)/equivalence_rtl,$(BUILD)/3_5_placed.v,$(BUILD)/reports/synth_stages,scan_out,scan_en)
	$(call run_netlist_equivalence,$(SIGNOFF_OUT)/equivalence,$(BUILD)/3_5_placed.v,$(FINAL_NETLIST),scan_out,scan_en)
endif

# The proof must fail on a netlist whose gate differs from the golden one.
equivalence-case:
	$(call run_netlist_equivalence,$(SCRIPT_CASES)/equivalence,tests/cases/equivalence_golden.v,\
	  tests/cases/equivalence_or_gate.v,scan_out,scan_en)

check-equivalence-fails:
	$(call expect_failure,equivalence,($(MAKE) --no-print-directory TOP=tiny_top equivalence-case || exit 1),^equivalence: exit 1)

# Hold buffers by the class of path they delay (scan hops, functional, SRAM inputs).
report-hold-buffers: $(FINAL_NETLIST)
	$(PYTHON) scripts/hold_buffers.py $< --lef $(SC_LEFS) --json $(SIGNOFF_OUT)/hold_buffers.json

# Ten worst setup paths at SS in functional mode and ten worst hold paths at FF in each mode,
# on sign-off's own extraction of the final layout and the constraints as its timer resolved them,
# each with its unit and what limits it.
WORST = $(GRADE_OUT)/worst
WORST_SPEF = $(SIGNOFF_OUT)/$(GRADE)/parasitics
WORST_RUNS = func_SS_setup func_FF_hold shift_FF_hold
worst_word = $(word $(2),$(subst _, ,$(1)))

# The session reads the constraints that sign-off's timer resolved for the mode and corner.
worst_sdc = $(SIGNOFF_OUT)/$(GRADE)/timing/$(call worst_word,$(1),1)/$(call worst_word,$(1),2)/effective.sdc

$(WORST)/%.rpt: private BUILD := $(LAYOUT)
$(WORST)/%.rpt: $(LAYOUT)/6_1_fill.odb flow/worst_paths.tcl
	@mkdir -p $(WORST)
	@test -f $(call worst_sdc,$*) || (echo "no $(call worst_sdc,$*): run signoff-run first"; exit 1)
	@$(call run_layout_script,flow/worst_paths.tcl,worst_$*,BUILD=$(LAYOUT) PERIOD=$(GRADE_PERIOD) WORST_MODE=$(call worst_word,$*,1) \
	  WORST_CORNER=$(call worst_word,$*,2) WORST_CHECK=$(call worst_word,$*,3) WORST_SDC=$(call worst_sdc,$*) \
	  WORST_SPEF=$(WORST_SPEF)/$(call worst_word,$*,2).spef WORST_REPORT=$@) \
	  || (tail -20 $(BUILD)/logs/worst_$*.log; exit 1)

# MACRO CLOCK GATE ENABLES
# Each gate's enable is timed in both modes at every corner, one corner a session, on sign-off's
# extracted wires.
GATE_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

# gate_check DEF, SDC, SPEF, CORNER, REPORT
gate_check = $(call run_layout_script,scripts/gate_enables.tcl,$(notdir $(basename $(5))),\
  BUILD=$(LAYOUT) PERIOD=$(GRADE_PERIOD) GATE_DEF=$(1) GATE_SDC=$(2) GATE_SPEF=$(3) GATE_CORNER=$(4) GATE_REPORT=$(5))

$(WORST)/gates_%.rpt: private BUILD := $(LAYOUT)
$(WORST)/gates_%.rpt: GATE_SDC = constraints/$(call worst_word,$*,1).sdc
$(WORST)/gates_%.rpt: GATE_CORNER = $(call worst_word,$*,2)
$(WORST)/gates_%.rpt: $(FINAL_DEF) scripts/gate_enables.tcl flow/macro_clocks.tcl
	@mkdir -p $(WORST)
	@$(call gate_check,$(FINAL_DEF),$(GATE_SDC),$(WORST_SPEF)/$(GATE_CORNER).spef,$(GATE_CORNER),$@) || (cat $@; exit 1)

report-gate-enables: $(addprefix $(WORST)/gates_,$(addsuffix .rpt,$(GATE_RUNS)))
	@cat $^

# A layout whose SRAM clock pin has no gate of its own must fail.
check-gate-enables-fails:
	@$(call gate_check,tests/cases/bad_clock_tree.def,tests/cases/bad_clock_tree.sdc,,SS,$(SCRIPT_CASES)/gates_bad.rpt); \
	  status=$$?; cat $(SCRIPT_CASES)/gates_bad.rpt; \
	  test $$status -eq 1 && grep -q "^FAIL no macro clock pin" $(SCRIPT_CASES)/gates_bad.rpt \
	    && echo "gate_enables: failed on its bad input, as it must"

check-scripts-fail: check-gate-enables-fails

# Each table is held to sign-off's own report of the same check: its paths must be found in the
# session within 1 ps.
signoff_report = $(SIGNOFF_OUT)/$(GRADE)/timing/$(call worst_word,$(1),1)/$(call worst_word,$(1),2)/$(call worst_word,$(1),3).rpt

report-worst-paths: $(addprefix $(WORST)/,$(addsuffix .rpt,$(WORST_RUNS)))
	@$(foreach run,$(WORST_RUNS),$(PYTHON) scripts/worst_paths.py $(WORST)/$(run).rpt \
	  --check $(call worst_word,$(run),3) --title "$(subst _, ,$(run))" --against $(call signoff_report,$(run)) && echo &&) true

check-utilization: $(FINAL_DEF) $(SYNTH_NETLIST)
	$(PYTHON) scripts/utilization.py $(FINAL_DEF) --synth $(SYNTH_NETLIST) --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --target $(UTILIZATION_TARGET)

# BAD INPUTS
# Every script must fail on its own bad input, and say why.
# expect_failure NAME, COMMAND, TEXT
define expect_failure
@mkdir -p $(SCRIPT_CASES)
@$(2) > $(SCRIPT_CASES)/$(1).txt 2>&1; status=$$?; cat $(SCRIPT_CASES)/$(1).txt; \
  if [ $$status -eq 1 ] && grep -q "$(3)" $(SCRIPT_CASES)/$(1).txt; then \
    echo "$(1): failed on its bad input, as it must"; \
  else \
    echo "$(1): did not fail on its bad input as it must"; exit 1; \
  fi
endef

POWER_CASES = tests/cases/power
THRESHOLD_CASES = $(POWER_CASES)/threshold

# The power script passes on the good reports, and each bad case differs from them in one file.
check-scripts-fail: check-clock-tree-fails check-equivalence-fails
	$(PYTHON) scripts/power_ratios.py --full $(POWER_CASES)/full.json --half $(POWER_CASES)/half.json \
	  --idle $(POWER_CASES)/idle.json
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift.py tests/cases/scan_broken_chain.v \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --work $(SCRIPT_CASES)/scan \
	  --simulator "$(call simulate,prach_scan_tb,1)",^chain 9: bit)
	$(call expect_failure,four_state,$(PYTHON) scripts/four_state.py --rtl tests/cases/fourstate_unreset_top.sv \
	  --work $(SCRIPT_CASES)/fourstate --simulator "$(call simulate,prach_fourstate_tb,1)",m_axis_tlast x)
	$(call expect_failure,hold_buffers,$(PYTHON) scripts/hold_buffers.py tests/cases/hold_buffers_none.v \
	  --lef $(SC_LEFS),^FAIL tests/cases/hold_buffers_none.v names no hold buffer)
	$(call expect_failure,worst_paths,$(PYTHON) scripts/worst_paths.py tests/cases/worst_paths_short.rpt \
	  --check hold --title short,^FAIL tests/cases/worst_paths_short.rpt holds 1 paths)
	$(call expect_failure,worst_paths_against,$(PYTHON) scripts/worst_paths.py tests/cases/worst_paths_short.rpt \
	  --check hold --title short --count 1 --against tests/cases/worst_paths_signoff.rpt,^FAIL .*differs by +2.05 ps)
	$(call expect_failure,drc_coverage,$(PYTHON) scripts/drc_coverage.py tests/cases/drc_draw_failed \
	  --def tests/cases/utilization_square.def,^FAIL tests/cases/drc_draw_failed: drc is fail)
	$(call expect_failure,drc_required,$(PYTHON) scripts/drc_coverage.py tests/cases/drc_draw_failed \
	  --def tests/cases/utilization_square.def --required tests/cases/drc_required_windows.txt,^FAIL 1 required windows were never drawn)
	$(call expect_failure,compare_endpoints,$(PYTHON) scripts/compare_endpoints.py tests/cases/endpoints_base.tsv \
	  tests/cases/endpoints_lost.tsv,^FAIL 1 endpoints outside the change lost more than 2 ps)
	$(call expect_failure,endpoint_table,$(PYTHON) scripts/endpoint_table.py tests/cases/endpoints_short.tsv \
	  --under 30,^FAIL tests/cases/endpoints_short.tsv reaches 0 ps)
	$(PYTHON) scripts/threshold_power.py --run "cases:$(THRESHOLD_CASES)/good/idle:$(THRESHOLD_CASES)/good/halfload:$(THRESHOLD_CASES)/good/workload" \
	  --out $(SCRIPT_CASES)/threshold_power.rst
	$(call expect_failure,threshold_missing,$(PYTHON) scripts/threshold_power.py \
	  --run "missing:$(THRESHOLD_CASES)/good/idle:$(THRESHOLD_CASES)/no_instances:$(THRESHOLD_CASES)/good/workload",^FAIL missing)
	$(call expect_failure,threshold_leakage,$(PYTHON) scripts/threshold_power.py \
	  --run "leakage:$(THRESHOLD_CASES)/good/idle:$(THRESHOLD_CASES)/good/halfload:$(THRESHOLD_CASES)/leakage_mismatch",^FAIL leakage)
	$(call expect_failure,threshold_check,$(PYTHON) scripts/threshold_power.py \
	  --run "failed:$(THRESHOLD_CASES)/good/idle:$(THRESHOLD_CASES)/good/halfload:$(THRESHOLD_CASES)/check_failed",power check ended fail)
	$(call expect_failure,vt_share,$(PYTHON) scripts/vt_share.py tests/cases/vt_share_high.v,^FAIL the SLVT share)
	$(call expect_failure,utilization,$(PYTHON) scripts/utilization.py tests/cases/utilization_square.def \
	  --synth tests/cases/utilization_synth.v --lef $(SC_LEFS) $(MACRO_LEFS),^FAIL the outline is 1.0000:1)
	$(call expect_failure,power_ratio,$(PYTHON) scripts/power_ratios.py --full $(POWER_CASES)/full.json \
	  --half $(POWER_CASES)/half.json --idle $(POWER_CASES)/idle_high.json,^FAIL idle)
	$(call expect_failure,power_missing,$(PYTHON) scripts/power_ratios.py --full $(POWER_CASES)/full.json \
	  --half $(POWER_CASES)/half_no_macro.json --idle $(POWER_CASES)/none.json,^FAIL half: no macro_power_mw)

# Hold buffers that reach an SRAM input through an inverter, a scan flop's SI and a D pin must each
# count to their own class.
.PHONY: check-hold-buffer-classes
check-hold-buffer-classes:
	@mkdir -p $(SCRIPT_CASES)
	@$(PYTHON) scripts/hold_buffers.py tests/cases/hold_buffers_classes.v --lef $(SC_LEFS) \
	  > $(SCRIPT_CASES)/hold_buffers_classes.txt 2>&1; status=$$?; cat $(SCRIPT_CASES)/hold_buffers_classes.txt; \
	  if [ $$status -eq 0 ] && grep -q "^sram  *1 " $(SCRIPT_CASES)/hold_buffers_classes.txt \
	    && grep -q "^scan  *1 " $(SCRIPT_CASES)/hold_buffers_classes.txt \
	    && grep -q "^functional  *1 " $(SCRIPT_CASES)/hold_buffers_classes.txt; then \
	    echo "hold_buffers: counted each buffer of the case to its own class, as it must"; \
	  else \
	    echo "hold_buffers: did not count each buffer of the case to its own class"; exit 1; \
	  fi

check-scripts-fail: check-hold-buffer-classes

# Release 1.1 clocked its bank macros on every cycle, so its power runs must fail the pulse check.
# The cases keep only the macro rows of the instance tables.
MACRO_PINS_1_1 = $(POWER_CASES)/macro_pins_1_1

check-scripts-fail: check-macro-power-fails

check-macro-power-fails:
	$(call expect_failure,macro_power,$(PYTHON) scripts/macro_power.py --idle $(MACRO_PINS_1_1)/idle \
	  --half $(MACRO_PINS_1_1)/halfload --full $(MACRO_PINS_1_1)/workload --macro-rows-only --check-pulses \
	  --out $(SCRIPT_CASES)/macro_power.rst,^FAIL u_banks/u_set_a_0.u_ram/clk: 109998 rising edges)

# BASE SIGN-OFF
# The base layout's own whole sign-off run at both grades, in build/signoff/base.
.PHONY: signoff-base
signoff-base:
	@status=0; for grade in $(DESIGN) $(DESIGN)_1g2; do \
	  $(MAKE) --no-print-directory signoff-run SIGNED=base GRADE=$$grade || status=1; done; exit $$status

# SIGN-OFF
# Every step runs, each with its own log, and the target fails at the end if one of them failed.
# The steps that depend on the period run once for each grade.
GRADE_STEPS = signoff-run signoff-power check-power-ratios report-macro-power report-worst-paths report-gate-enables
# The fix's own checks and their bad cases need the base's and the fix's layouts, so they run
# here rather than with the other bad cases in CI.
SIGNOFF_STEPS = report-threshold-power check-routed-clock-tree check-scan check-scan-macro-clocks check-four-state \
  check-vt-share check-utilization check-final-equivalence report-hold-buffers \
  $(if $(filter eco1,$(SIGNED)),eco-masks check-eco-endpoints check-scan-macro-clocks-fails check-eco-masks-fails) \
  $(if $(filter compact,$(SIGNED)),check-strap-spacing)

# signoff_step TARGET, GRADE
define signoff_step
@if $(MAKE) --no-print-directory $(1) $(if $(2),GRADE=$(2)) > $(SIGNOFF_LOGS)/$(1)$(if $(2),-$(2)).log 2>&1; \
  then result=passed; else result=failed; fi; \
  echo "$(1)$(if $(2),-$(2)) $$result" >> $(SIGNOFF_LOGS)/steps.txt; \
  echo "$(1)$(if $(2),-$(2)): $$result, log in $(SIGNOFF_LOGS)/$(1)$(if $(2),-$(2)).log"; \
  if [ $$result = failed ]; then tail -n 20 $(SIGNOFF_LOGS)/$(1)$(if $(2),-$(2)).log; fi

endef

signoff: $(SIGNOFF_INPUTS)
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(foreach grade,$(GRADES),$(foreach step,$(GRADE_STEPS),$(call signoff_step,$(step),$(grade))))
	$(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step)))
	@awk '{ count[$$2]++ } END { printf "sign-off steps: %d passed, %d failed\n", count["passed"], count["failed"]; \
	  exit (count["failed"] > 0) }' $(SIGNOFF_LOGS)/steps.txt
