#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane}
mkdir -p "$build"
cd "$root"
# The RTL is the frozen RTL with its patches, in the copy that make writes.
src=${RTL_DIR:-build/prach/rtl}
if [ ! -f "$src/prach_top.sv" ]; then
  echo "no RTL in $src: make build/prach/design.json writes the patched copy" >&2
  exit 1
fi

rtl="$src/prach_clock_gate.sv $src/prach_rom_twiddle.sv $src/prach_cmul.sv $src/prach_butterfly.sv
  $src/prach_ifft_stage.sv $src/prach_power.sv $src/prach_lane.sv"

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module prach_lane $rtl tests/unit/ICGx1_ASAP7_75t_R.sv

verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module prach_lane_tb \
  --Mdir "$build" -o prach_lane_tb $rtl tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/prach_lane_tb.sv
"$build/prach_lane_tb" +vectors=tests/unit/vectors
