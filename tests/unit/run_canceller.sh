#!/bin/sh
# Lints the reference generator and the canceller, then builds and runs their unit testbenches.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/canceller}
mkdir -p "$build"
cd "$root"

python3 -m model.gen_canceller_vectors

refgen="rtl/prach_clock_gate.sv rtl/prach_rom_inverse.sv rtl/prach_rom_phasor.sv
  rtl/prach_rom_twiddle.sv rtl/prach_root_index.sv rtl/prach_refgen.sv"
canceller="rtl/prach_pkg.sv rtl/prach_cancel_multiplier.sv rtl/prach_canceller.sv"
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
