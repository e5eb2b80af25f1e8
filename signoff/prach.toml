include = "signoff/prach.limits.toml"
# The base's RTL is the frozen RTL with the shift checks applied to a copy, which make writes
# into the base's folder with its own file list.
design = "$build/design.json"

# The power check takes one bench run's activity: the full load by default, and the half-load
# and idle runs with -D workload=test=halfload or test=idle.
[vars]
workload = "test=workload"
build = "build/prach"            # -D build=FOLDER judges a layout built elsewhere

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
