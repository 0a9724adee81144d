# cmp_unit, compact derivative with power recovered: the specification's limits
# Release 2.0's function, slot, pins and grid at 900 MHz, with the standard
# cells' share of peak power cut by a tenth. The twelve macros draw 21.4 mW
# at peak by the specification's estimates (8 x 2.0, 2 x 1.2, 2 x 1.5 mW);
# release 2.0 draws 29.93 mW in all, so its standard cells take about
# 8.5 mW, and a tenth of that leaves at most 29.1 mW. Every other limit is
# the compact derivative's.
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
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x34 = 1.2, fakeregfile_128x64 = 1.5 }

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
max = 17347.0

[[goal]]
figure = "power_mw"
max = 29.1
