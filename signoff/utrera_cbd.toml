# Utrera-CBD sign-off configuration
include = "signoff/utrera_cbd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/utrera_cbd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# modes
[[mode]]
name = "func"
sdc = ["constraints/utrera_cbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utrera_cbd_shift.sdc"]

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
