include = ["signoff/apc.limits.toml", "signoff/apc.sources.toml"]
design = "design.json"

[files]
synth = "build/apc/synth.v"
odb = "build/apc/final.odb"
gds = "build/apc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apc_shift.sdc"]

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Feed points are generated from the outline by the floorplan
[[rebuilt]]
committed = "signoff/apc.sources.toml"
built = "build/apc/power_sources.toml"
