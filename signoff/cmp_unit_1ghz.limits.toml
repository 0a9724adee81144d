# cmp_unit, 1.0 GHz grade: the specification's limits
# The same block as release 1.1, with the core clock at 1.0 ns. The port
# budgets keep their absolute values, so they are tighter in the faster
# period. The macro power figures are the specification's for the
# 900 MHz block, scaled by 1000/900 for the faster clock.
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
macro_mw = { fakeram_256x64 = 2.222, fakeram7_256x34 = 1.333, fakeregfile_128x64 = 1.667 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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
