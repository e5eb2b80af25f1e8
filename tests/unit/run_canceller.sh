#!/bin/sh
# Lints the reference generator and the canceller, then builds and runs their unit testbenches.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/canceller}
mkdir -p "$build"
cd "$root"
# The RTL is the frozen RTL with its patches, in the copy that make writes.
src=${RTL_DIR:-build/prach/rtl}
if [ ! -f "$src/prach_top.sv" ]; then
  echo "no RTL in $src: make build/prach/design.json writes the patched copy" >&2
  exit 1
fi

python3 -m model.gen_canceller_vectors

refgen="$src/prach_clock_gate.sv $src/prach_rom_inverse.sv $src/prach_rom_phasor.sv
  $src/prach_rom_twiddle.sv $src/prach_root_index.sv $src/prach_refgen.sv"
canceller="$src/prach_pkg.sv $src/prach_cancel_multiplier.sv $src/prach_canceller.sv"
model=tests/unit/ICGx1_ASAP7_75t_R.sv

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module prach_refgen $refgen $model
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module prach_canceller \
  $refgen $canceller $model

# Registers start from random values, so that the reset is tested too.
options="--binary --timing --quiet -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique
  -Wno-INITIALDLY"
run="+vectors=tests/unit/vectors +verilator+rand+reset+2 +verilator+seed+139"

verilator $options --top-module prach_refgen_tb --Mdir "$build/refgen" -o prach_refgen_tb \
  $refgen $model tests/unit/prach_refgen_tb.sv
"$build/refgen/prach_refgen_tb" $run

verilator $options --top-module prach_canceller_tb --Mdir "$build/canceller" \
  -o prach_canceller_tb $refgen $canceller $model tests/unit/prach_canceller_tb.sv
"$build/canceller/prach_canceller_tb" $run
