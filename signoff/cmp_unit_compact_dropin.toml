# cmp_unit release 2.2 sign-off configuration
# Release 2.1's gated netlist in 2.0's slot, pins and grid, with a clock tree
# whose insertion delay and port timing are 2.0's, so that the core takes it
# in 2.0's place without a change to its own tree. The bumps are 2.0's.
include = ["signoff/cmp_unit_compact_dropin.limits.toml", "signoff/cmp_unit_compact.power.toml"]
name = "cmp_unit_compact_dropin"
design = "eco2/design.json"

[files]
synth = "build/compact_lp/synth/cmp_unit.v"
def = "build/compact_dropin/flow/final.def"
gds = "build/compact_dropin/flow/cmp_unit.gds"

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

