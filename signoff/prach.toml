include = "signoff/prach.limits.toml"
design = "design.json"

# The power check takes one bench run's activity: the full load by default, and the half-load
# and idle runs with -D workload=test=halfload or test=idle.
[vars]
workload = "test=workload"

[files]
synth = "build/prach/1_synth.v"
def = "build/prach/6_final.def"
gds = "build/prach/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
