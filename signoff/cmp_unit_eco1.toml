# cmp_unit ECO 1 sign-off configuration
include = ["signoff/cmp_unit.limits.toml", "signoff/cmp_unit.power.toml"]
name = "cmp_unit_eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/cmp_unit.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/cmp_unit.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's SRAM views with their placeholder power taken out (make signoff
# builds them), so that each macro draws exactly the specification's figure
# in power and IR rather than that figure on top of the placeholder.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
lib = { typical = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]
lib = { typical = "build/kit/fakeram7_256x34.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

[[retimed]]
registers = ["u_cache.miss_line", "u_cache.l2_req_addr"]
reason = "the line address registers are declared [45:5]; synthesis keeps those bit numbers, while the RTL reader numbers the words of the miss register array from 0, so the names pair the wrong bits. The equivalence checker proves the synthesized netlist equal to the RTL without pairing by name"

# The released layout, of which only what the change needs may differ
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_25237_", "_25247_", "_25238_", "_25239_", "_25240_", "_25241_", "_25242_", "_25243_", "_25244_", "_25245_", "_25246_"]
reason = "in 1.0 these AND gates fed rsp_data[10:0] with their own value; the patched cones of those registers replace them"

# The change's own bounds, derived in its run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 113

[[goal]]
figure = "nets_rerouted"
max = 263
