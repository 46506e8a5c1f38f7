include = "signoff/mrfc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mrfc.v"
def = "build/flow/final/mrfc.def"
gds = "build/flow/final/mrfc.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrfc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[power]
mode = "func"
corner = "SS"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains in the layout flow"
