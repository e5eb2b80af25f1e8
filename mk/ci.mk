CI_LOGS = build/ci
UNIT_BENCHES = $(patsubst tests/unit/run_%.sh,%,$(sort $(wildcard tests/unit/run_*.sh)))

.PHONY: ci ci-model ci-function ci-early equivalence $(addprefix ci-unit-,$(UNIT_BENCHES)) \
  check-memory-clocks-fails check-shift-checks-fails ci-mutant-proofs check-mutant-proofs-fails

# PLACED NETLIST
$(eval $(call stamp,3_5_netlist,$(BUILD)/3_3_dplace.odb flow/3_5_netlist.tcl $(LAYOUT_COMMON)))
$(BUILD)/3_5_placed.v: $(BUILD)/stamps/3_5_netlist
	$(call run_layout,3_5_netlist)

# EQUIVALENCE
# The placed netlist carries the scan flops and chains. The proof holds scan_en at 0 and
# leaves scan_out out of both designs, because the RTL ties it low.
equivalence: $(BUILD)/3_5_placed.v $(BUILD)/1_synth.v
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/3_5_placed.v,$(BUILD)/reports/synth_stages,scan_out,scan_en)

# CI STEPS
ci-model:
	$(PYTHON) -m pytest -q tests/model

# The unit benches read the base's copy of the RTL, with the shift checks. The top-level shift
# bench also runs on the fix's copy, after ECO 1's patches.
$(addprefix ci-unit-,$(filter-out shift,$(UNIT_BENCHES))): ci-unit-%: $(RTL_COPY)/design.json
	RTL_DIR=$(RTL_COPY)/rtl sh tests/unit/run_$*.sh

ci-unit-shift: $(RTL_COPY)/design.json $(ECO_BUILD)/design.json
	RTL_DIR=$(RTL_COPY)/rtl sh tests/unit/run_shift.sh
	RTL_DIR=$(ECO_BUILD)/rtl BUILD_DIR=build/unit/shift_$(ECO) sh tests/unit/run_shift.sh

# The memory benches must fail on a copy of a wrapper whose macro clock gate is held open, one
# gate at a time. The next copy holds the profile's registered write enable at 1, a mutant that
# only the write clock's edges show, since the macro then writes its last word again. The last
# sets a bank's registered chip enable in reset, which clocks the macro during reset.
MEMORY_CASES = build/unit/memories_open
RUN_MEMORY_BENCHES = RTL_DIR=$(RTL_COPY)/rtl sh tests/unit/run_memories.sh

check-memory-clocks-fails: $(RTL_COPY)/design.json
	@mkdir -p $(MEMORY_CASES)/bank $(MEMORY_CASES)/read $(MEMORY_CASES)/write $(MEMORY_CASES)/write_enable
	sed "s/\.enable *(chip_enable)/.enable(1'b1)/" rtl/prach_sram_256x64.sv \
	  > $(MEMORY_CASES)/bank/prach_sram_256x64.sv
	sed "s/\.enable *(ren)/.enable(1'b1)/" rtl/prach_pdp_ram.sv \
	  > $(MEMORY_CASES)/read/prach_pdp_ram.sv
	sed "s/\.enable *(wen)/.enable(1'b1)/" rtl/prach_pdp_ram.sv \
	  > $(MEMORY_CASES)/write/prach_pdp_ram.sv
	$(call expect_failure,memory_clock_bank,BUILD_DIR=$(MEMORY_CASES)/bank \
	  BANK_WRAPPER=$(MEMORY_CASES)/bank/prach_sram_256x64.sv $(RUN_MEMORY_BENCHES),u_ram.clk rose)
	$(call expect_failure,memory_clock_read,BUILD_DIR=$(MEMORY_CASES)/read \
	  PROFILE_WRAPPER=$(MEMORY_CASES)/read/prach_pdp_ram.sv $(RUN_MEMORY_BENCHES),u_ram.rclk rose)
	$(call expect_failure,memory_clock_write,BUILD_DIR=$(MEMORY_CASES)/write \
	  PROFILE_WRAPPER=$(MEMORY_CASES)/write/prach_pdp_ram.sv $(RUN_MEMORY_BENCHES),u_ram.wclk rose)
	sed -e "s/wen <= 1'b0;/wen <= 1'b1;/" -e "s/wen <= write_enable;/wen <= 1'b1;/" rtl/prach_pdp_ram.sv \
	  > $(MEMORY_CASES)/write_enable/prach_pdp_ram.sv
	$(call expect_failure,memory_write_enable_stuck,BUILD_DIR=$(MEMORY_CASES)/write_enable \
	  PROFILE_WRAPPER=$(MEMORY_CASES)/write_enable/prach_pdp_ram.sv $(RUN_MEMORY_BENCHES),u_ram.wclk rose)
	@mkdir -p $(MEMORY_CASES)/chip_enable_reset
	sed "0,/chip_enable <= 1'b0;/s//chip_enable <= 1'b1;/" rtl/prach_sram_256x64.sv \
	  > $(MEMORY_CASES)/chip_enable_reset/prach_sram_256x64.sv
	$(call expect_failure,memory_chip_enable_reset,BUILD_DIR=$(MEMORY_CASES)/chip_enable_reset \
	  BANK_WRAPPER=$(MEMORY_CASES)/chip_enable_reset/prach_sram_256x64.sv $(RUN_MEMORY_BENCHES),u_ram.clk rose)

check-scripts-fail: check-memory-clocks-fails

# The combiner bench's and the top-level bench's scan-shift runs must fail on the frozen RTL,
# whose assertions are checked in shift and on the state that shift leaves: the combiner's bin
# order check fires.
SHIFT_CASES = build/unit/shift_frozen

check-shift-checks-fails:
	$(call expect_failure,shift_checks_unit,RTL_DIR=rtl BUILD_DIR=$(SHIFT_CASES)/unit sh tests/unit/run_peak.sh,\
	  prach_combiner.sv:272: Assertion failed)
	$(call expect_failure,shift_checks_top,RTL_DIR=rtl BUILD_DIR=$(SHIFT_CASES)/top sh tests/unit/run_shift.sh,\
	  prach_combiner.sv:272: Assertion failed)

check-scripts-fail: check-shift-checks-fails

# MUTANT PROOFS
# Six survivors of the mutant draws are proved equal to the RTL. The bad case puts a change
# that matters in each of their places, and each proof must then end with a counterexample.
MUTANT_PROOF_CASES = build/mutants_bad

ci-mutant-proofs:
	sh tests/mutants/run_proofs.sh

check-mutant-proofs-fails:
	@mkdir -p $(MUTANT_PROOF_CASES)
	@BUILD_DIR=$(MUTANT_PROOF_CASES) MUTANT_PROOF_CASE=bad sh tests/mutants/run_proofs.sh \
	  > $(MUTANT_PROOF_CASES)/run.txt 2>&1; status=$$?; cat $(MUTANT_PROOF_CASES)/run.txt; \
	  if [ $$status -eq 0 ] && [ $$(grep -c "bad case: fails with a counterexample" $(MUTANT_PROOF_CASES)/run.txt) -eq 6 ]; then \
	    echo "mutant proofs: failed on their bad inputs, as they must"; \
	  else \
	    echo "mutant proofs: did not fail on their bad inputs as they must"; exit 1; \
	  fi

check-scripts-fail: check-mutant-proofs-fails

# The RTL is frozen, so coverage runs beside the mutants. The partial verdict is the best that
# a run with --only can give, and anything else fails. The RTL judged is the signed layout's,
# which for release 2.1 is the base's with the fix's patches.
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
ci-function: $(LAYOUT)/design.json
	@mkdir -p $(CI_LOGS)
	signoff run signoff/$(DESIGN)$(CONFIG_TAG).toml -D build=$(LAYOUT) --only $(CI_FUNCTION_CHECKS) --out $(CI_LOGS)/function -j $(THREADS) \
	  > $(CI_LOGS)/function.txt 2>&1; status=$$?; cat $(CI_LOGS)/function.txt; \
	  test $$status -eq 0 && tail -n 1 $(CI_LOGS)/function.txt | grep -q "^SIGNOFF PARTIAL"

# The placed design's constraints and taps are judged at both grades.
ci-early: $(RTL_COPY)/design.json
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_3_dplace.def --out $(CI_LOGS)/early -j $(THREADS)
	signoff run signoff/$(DESIGN)_1g2.toml --early $(BUILD)/3_3_dplace.def --out $(CI_LOGS)/early_1g2 -j $(THREADS)

# ci_step NAME, TARGET, STEP THAT MUST HAVE PASSED
define ci_step
@start=$$(date +%s); \
if [ -n "$(3)" ] && ! grep -q "^$(3) passed" $(CI_LOGS)/steps.txt; then \
  echo "not run, because $(3) failed" > $(CI_LOGS)/$(1).log; result=failed; \
elif $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
  result=passed; \
else \
  result=failed; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
echo "$(1) $$result $$seconds" >> $(CI_LOGS)/steps.txt; \
echo "$(1): $$result in $$seconds s, log in $(CI_LOGS)/$(1).log"; \
if [ $$result = failed ]; then tail -n 30 $(CI_LOGS)/$(1).log; fi
endef

define ci_newline


endef

# Every step runs, each with its own log, and the run fails at the end if one of them failed.
# Equivalence and the early checks need the placed design, so they count as failed when the
# flow fails.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	$(call ci_step,model,ci-model)
	$(foreach bench,$(UNIT_BENCHES),$(call ci_step,unit-$(bench),ci-unit-$(bench))$(ci_newline))
	$(call ci_step,mutant-proofs,ci-mutant-proofs)
	$(call ci_step,own-checks-fail,check-scripts-fail)
	$(call ci_step,function,ci-function)
	$(call ci_step,flow,flow-ci)
	$(call ci_step,equivalence,equivalence,flow)
	$(call ci_step,early,ci-early,flow)
	@awk '{ count[$$2]++ } END { printf "%d passed, %d failed\n", count["passed"], count["failed"]; exit (count["failed"] > 0) }' \
	  $(CI_LOGS)/steps.txt
