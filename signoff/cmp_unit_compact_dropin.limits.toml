# cmp_unit, compact derivative with power recovered and 2.0's clock timing:
# the specification's limits. Release 2.1's function, slot, pins and grid at
# 900 MHz, whose clock insertion delay and port timing are brought back to
# release 2.0's so that it replaces 2.0 in the core without a change to the
# core's clock tree. Release 2.1 draws 28.06 mW at peak, 6.30 mW of it in the
# standard cells; a faster tree may take back at most a twentieth of that,
# which leaves at most 28.4 mW. Every other limit is the compact derivative's.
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
max = 28.4
