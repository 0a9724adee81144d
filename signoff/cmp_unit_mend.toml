# cmp_unit release 3.1 sign-off configuration
# Release 3.0 with two mends after the freeze: a one-edge reset spends no L2
# credit, and a compression flush needs room for its byte. Laid out anew by
# 3.0's recipe in 3.0's outline.
include = ["signoff/cmp_unit_wide.limits.toml", "signoff/cmp_unit_wide.power.toml"]
name = "cmp_unit_mend"
design = "mend/design.json"

[files]
synth = "build/mend/synth/cmp_unit.v"
def = "build/mend/flow/final.def"
gds = "build/mend/flow/cmp_unit.gds"

# The release's own margins, as release 2.2's: setup at SS is kept in hand
# rather than spent, hold at FF is no thinner than release 2.0's, and the
# clock tree's skew stays within 25 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0077

[[goal]]
figure = "clock_skew_ns"
max = 0.025

# The outline is 3.0's, 172.908 x 115.29 um (19,934.6 um2), so that the
# block keeps 3.0's slot and the pins under the bumps
[[goal]]
figure = "die_area_um2"
max = 19935.0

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
name = "fakeram7_256x256"
model = ["build/mend/src/rtl/macros/fakeram7_256x256.v"]
lib = { typical = "build/kit/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["build/mend/src/rtl/macros/fakeram7_256x34.v"]
lib = { typical = "build/kit/fakeram7_256x34.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/mend/src/rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/kit/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

[[retimed]]
registers = ["u_cache.miss_line", "u_cache.l2_req_addr"]
reason = "the line address registers are declared [45:5]; synthesis keeps those bit numbers, while the RTL reader numbers the words of the miss register array from 0, so the names pair the wrong bits. The equivalence checker proves the synthesized netlist equal to the RTL without pairing by name"
