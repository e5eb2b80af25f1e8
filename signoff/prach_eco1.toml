include = "signoff/prach.limits.toml"

# The power check takes one bench run's activity: the full load by default, and the half-load
# and idle runs with -D workload=test=halfload or test=idle.

# Release 2.1 is the base's routed layout with one metal-only fix (ECO 1), judged from the same
# constraints. Its RTL is the base's with the fix's patches applied to a copy, which make writes
# into the fix's folder with its own file list.
design = "$build/design.json"

[vars]
workload = "test=workload"
build = "build/prach_eco1"       # -D build=FOLDER judges a layout built elsewhere
base = "build/prach"             # the base's own build, whose final layout is the start

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[power]
workload = "$workload"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "bits 31:28 of a report beat are 0 in both beat formats (interface specification, Reports)"

# Cases beyond the locked bench's list, written by python3 -m model.extra_cases into
# tests/extra and played by the same testbench. They count for coverage and mutants only.
[[extra_bench]]
top = "prach_tb"
files = ["tb/prach_tb.sv"]
plusargs = ["+test=../extra/peak_list_order", "+test=../extra/peak_stall_handover",
            "+test=../extra/reference_root_inverse", "+test=../extra/reference_gain_ties",
            "+test=../extra/combiner_parked_word", "+test=../extra/ingest_config_reset",
            "+test=../extra/cancel_second_gain_step"]

# FROZEN BASE
# The fix may change wires and vias on M1 to M5 alone. Every cell of the base stays as it is,
# in the same place, fill included, and so do the ports, pins, outline and clock tree.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 2.1 is a metal-only fix on the base's layout, wired from its spare cells"

[[goal]]                       # a metal-only fix: no cell of the base added
figure = "cells_added"
max = 0

[[goal]]                       # nor removed
figure = "cells_removed"
max = 0

[[goal]]                       # nor moved
figure = "cells_moved"
max = 0

[[goal]]                       # nor resized
figure = "cells_resized"
max = 0
