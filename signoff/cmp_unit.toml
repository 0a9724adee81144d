# cmp_unit sign-off configuration
include = ["signoff/cmp_unit.limits.toml", "signoff/cmp_unit.power.toml"]
design = "design.json"

[files]
synth = "build/synth/cmp_unit.v"
def = "build/flow/final.def"
gds = "build/flow/cmp_unit.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"
