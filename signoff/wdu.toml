include = "signoff/wdu.limits.toml"
design = "design.json"

[files]
synth = "build/wdu/synth/wdu.v"
def = "build/wdu/final.def"
gds = "build/wdu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

[power]
workload = "test=workload"
