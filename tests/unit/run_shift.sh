#!/bin/sh
# Runs the top level through scan shift entered in mid-occasion, then a reset and a checked case.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/shift}
mkdir -p "$build"
cd "$root"
# The RTL is the frozen RTL with its patches, in the copy that make writes.
src=${RTL_DIR:-build/prach/rtl}
if [ ! -f "$src/prach_top.sv" ]; then
  echo "no RTL in $src: make build/prach/design.json writes the patched copy" >&2
  exit 1
fi

rtl=$(python3 -c 'import json, os, sys
print(" ".join(os.path.join(sys.argv[1], os.path.basename(path))
               for path in json.load(open("design.json"))["files"]))' "$src")
macros="sim/fakeram_256x64.v sim/fakeregfile_128x64.v tests/unit/ICGx1_ASAP7_75t_R.sv"

# The sequencer's state case has no default arm, and every clock delay is nonzero.
verilator --binary --timing -j 2 --timescale 1ns/1ps --assert --no-sched-zero-delay \
  -Wno-CASEINCOMPLETE --top-module prach_shift_tb --Mdir "$build" -o prach_shift_tb $rtl $macros \
  tests/unit/prach_shift_tb.sv

# Shift entry points, in edges after the sample packet's last beat. Where the checks are not
# held off after shift, the combiner's bin order check fails 6 edges after a root slot's profile
# completes: from 2292 on shift edge 47, from 2037 on the first edge that samples rst_n low, and
# from 4095 on shift edge 297, in root slot 1.
for shift_at in 2292 2037 4095; do
  "$build/prach_shift_tb" +test=roots +shift_at=$shift_at
done
