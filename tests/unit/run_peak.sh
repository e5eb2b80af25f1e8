#!/bin/sh
# Lints the combiner and the peak picker, then runs their unit testbenches.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/peak}
mkdir -p "$build"
cd "$root"

python3 -m model.gen_peak_vectors "$build"

gate=rtl/prach_clock_gate.sv
peak="rtl/prach_window_map.sv rtl/prach_peak.sv"
combiner="rtl/prach_pdp_ram.sv rtl/prach_combiner.sv sim/fakeregfile_128x64.v"
model=tests/unit/ICGx1_ASAP7_75t_R.sv

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module prach_peak $gate $peak $model
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module prach_combiner $gate $combiner $model

verilator --binary --timing -j 2 --timescale 1ns/1ps --assert --top-module prach_peak_tb \
  --Mdir "$build/peak" -o prach_peak_tb $gate $peak $model tests/unit/prach_peak_tb.sv
"$build/peak/prach_peak_tb" +vectors="$build/peak.txt"

verilator --binary --timing -j 2 --timescale 1ns/1ps --assert --top-module prach_combiner_tb \
  --Mdir "$build/combiner" -o prach_combiner_tb $gate $peak $combiner $model \
  tests/unit/prach_combiner_tb.sv
"$build/combiner/prach_combiner_tb" +vectors="$build/combiner.txt" +stall=0
"$build/combiner/prach_combiner_tb" +vectors="$build/combiner.txt" +stall=30
"$build/combiner/prach_combiner_tb" +vectors="$build/combiner.txt" +stall=10 +sink=150
