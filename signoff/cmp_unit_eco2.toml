# cmp_unit release 1.4 sign-off configuration
# ECO 2 (a pulse on int_req) made on release 1.3's layout with its spare cells,
# in the metal and via layers alone.
include = ["signoff/cmp_unit.limits.toml", "signoff/cmp_unit.power.toml"]
name = "cmp_unit_eco2"
design = "eco2/design.json"

[files]
synth = "build/eco2/synth/cmp_unit.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/cmp_unit.gds"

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

# Release 1.3's layout, of which only the metal and via layers of the signal
# routing may change
[frozen]
start = "build/spare/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only fix: the cells, their places and the fill stay as taped out, and so do the power grid's top layers"

# The change's own bounds, derived in its run record
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
