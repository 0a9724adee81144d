# cmp_unit layout constraints, 1.0 GHz grade
set mode_clock clk

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the clock mux on clk, since the mux select has no timing of its own; scan_en stays
# free so that the scan hops get hold repair against clk, which is stricter than scan_clk
set_case_analysis 0 [get_ports test_mode]

source constraints/interface.tcl
source constraints/derates.tcl
