#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
# The RTL is the frozen RTL with its patches, in the copy that make writes.
src=${RTL_DIR:-build/prach/rtl}
if [ ! -f "$src/prach_top.sv" ]; then
  echo "no RTL in $src: make build/prach/design.json writes the patched copy" >&2
  exit 1
fi
build=${BUILD_DIR:-build/unit/memories}
mkdir -p "$build"

# A copy of a wrapper can stand in for the real one, to show that the benches catch it.
bank=${BANK_WRAPPER:-$src/prach_sram_256x64.sv}
profile=${PROFILE_WRAPPER:-$src/prach_pdp_ram.sv}
gate="$src/prach_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv"

verilator --lint-only -Wall --top-module prach_sram_256x64 $gate $bank sim/fakeram_256x64.v
verilator --lint-only -Wall --top-module prach_pdp_ram $gate $profile sim/fakeregfile_128x64.v

# Registers and memories start from random values, so that the reset is tested too.
options="--binary --timing --quiet -j 2 --timescale 1ns/1ps --assert --x-assign unique
  --x-initial unique"
run="+verilator+rand+reset+2 +verilator+seed+256"

verilator $options --top-module prach_sram_256x64_tb --Mdir "$build/bank" -o prach_sram_256x64_tb \
  $gate $bank sim/fakeram_256x64.v tests/unit/prach_sram_256x64_tb.sv
"$build/bank/prach_sram_256x64_tb" $run

verilator $options --top-module prach_pdp_ram_tb --Mdir "$build/profile" -o prach_pdp_ram_tb \
  $gate $profile sim/fakeregfile_128x64.v tests/unit/prach_pdp_ram_tb.sv
"$build/profile/prach_pdp_ram_tb" $run
