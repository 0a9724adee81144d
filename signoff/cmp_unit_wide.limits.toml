# cmp_unit, wide-row derivative: the specification's limits
# Release 2.2's function and power recovery with the dictionary data held in
# two 256x256 single-port macros, one for each way with one 32-byte line in
# each row, in place of eight 256x64 macros. The tags (two 256x34) and the
# staging buffers (two 128x64 two-port) are unchanged.
# The 256x256 macro has no characterized power. Each lookup reads the same
# 512 bits of both ways' rows that it read from the eight 256x64 macros, so
# each 256x256 is taken at four times the 2.0 mW of a 256x64: 8.0 mW, an
# estimate, and the six macros draw 21.4 mW at peak, as the twelve did.
# The outline follows from the 54% starting utilization, in a 3:2 rectangle
# no larger than release 1.x's slot. Release 2.2 draws 28.03 mW at peak,
# 6.27 mW of it in the standard cells, in a slot about a tenth smaller; a
# tenth of the standard cells for the longer wires, rounded up, leaves at
# most 28.7 mW. Clocks, ports, budgets and every other limit are release
# 1.0's.
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
mode = "func"
corner = "SS"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram7_256x256 = 8.0, fakeram7_256x34 = 1.2, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["l2_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_walk_cycles_per_step"
max = 3.0

[[goal]]
figure = "bench_expand_symbols_per_lane_cycle"
min = 0.25

[[goal]]
figure = "die_area_um2"
max = 20408.0

[[goal]]
figure = "power_mw"
max = 28.7
