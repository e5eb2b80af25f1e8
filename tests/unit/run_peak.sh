#!/bin/sh
# Lints the combiner and the peak picker, then runs their unit testbenches.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/peak}
mkdir -p "$build"
cd "$root"
# The RTL is the frozen RTL with its patches, in the copy that make writes.
src=${RTL_DIR:-build/prach/rtl}
if [ ! -f "$src/prach_top.sv" ]; then
  echo "no RTL in $src: make build/prach/design.json writes the patched copy" >&2
  exit 1
fi

python3 -m model.gen_peak_vectors "$build"

gate=$src/prach_clock_gate.sv
peak="$src/prach_window_map.sv $src/prach_peak.sv"
combiner="$src/prach_pdp_ram.sv $src/prach_combiner.sv sim/fakeregfile_128x64.v"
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
"$build/combiner/prach_combiner_tb" +vectors="$build/combiner.txt" +stall=10 +shift_at=1000
"$build/combiner/prach_combiner_tb" +vectors="$build/combiner.txt" +stall=0 +shift_at=2040
"$build/combiner/prach_combiner_tb" +vectors="$build/combiner.txt" +stall=10 +sink=150 +shift_at=17000
