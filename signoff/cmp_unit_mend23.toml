# cmp_unit release 2.3 sign-off configuration
# Release 2.2 with the two mends of release 3.1 after the freeze: a one-edge
# reset spends no L2 credit, and a compression flush needs room for its byte.
# Made as an ECO on 2.2's final layout, in 2.0's slot, pins, grid and bumps,
# with 2.2's clock tree, scan chains and spares, and 2.2's goals.
include = ["signoff/cmp_unit_compact_dropin.limits.toml", "signoff/cmp_unit_compact.power.toml"]
name = "cmp_unit_mend23"
design = "mend/design23.json"

[files]
synth = "build/mend23/lp/synth/cmp_unit.v"
def = "build/mend23/eco/final.def"
gds = "build/mend23/eco/cmp_unit.gds"

# The release's own margins: setup at SS is kept in hand rather than spent,
# and hold at FF is no thinner than release 2.0's
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0077

# The clock reaches the port registers within 10 ps of release 2.0's 263 ps
# at SS (run 38), with at most 25 ps of skew, so that the core's tree, built
# for 2.0, needs no change
[[goal]]
figure = "clock_latency_ns"
min = 0.253
max = 0.273

[[goal]]
figure = "clock_skew_ns"
max = 0.025

# Release 2.2's final layout, of which only what the ECO needs may differ:
# no 2.2 cell moves or goes, and the clock tree is 2.2's
[frozen]
start = "build/compact_dropin/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the mends are cells added to release 2.2's layout, which the core takes, so that 2.3 replaces it with the same clock, pins and scan chains"

# The change's own bounds, derived in its run record: the 46 cells of the ECO
# logic, no 2.2 cell moved, removed or resized, and the nets that gained or
# lost a pin with those that the router touched beside them
[[goal]]
figure = "cells_added"
max = 46

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 105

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

