include = "signoff/laxfield_ctx.limits.toml"
design = "design.json"

[files]
synth = "build/syn/laxfield_ctx.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/laxfield_ctx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laxfield_ctx_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
