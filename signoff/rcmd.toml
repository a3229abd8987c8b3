# Sign-off configuration of rcmd: the implementation's part
include = "signoff/rcmd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rcmd.v"
def = "build/flow/pnr/final/rcmd.def"
gds = "build/flow/pnr/final/rcmd.gds"

# Histogram banks and the row store, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives scan_out low"

[power]
workload = "test=workload"
