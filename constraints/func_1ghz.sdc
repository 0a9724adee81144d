# cmp_unit functional mode, 1.0 GHz grade
set mode_clock clk

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the clock mux on clk and the gate test enables off, as in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode, so every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

source constraints/interface.tcl
source constraints/derates.tcl
