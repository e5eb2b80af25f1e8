#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane}
mkdir -p "$build"
cd "$root"

rtl="rtl/prach_clock_gate.sv rtl/prach_rom_twiddle.sv rtl/prach_cmul.sv rtl/prach_butterfly.sv
  rtl/prach_ifft_stage.sv rtl/prach_power.sv rtl/prach_lane.sv"

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module prach_lane $rtl tests/unit/ICGx1_ASAP7_75t_R.sv

verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module prach_lane_tb \
  --Mdir "$build" -o prach_lane_tb $rtl tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/prach_lane_tb.sv
"$build/prach_lane_tb" +vectors=tests/unit/vectors
