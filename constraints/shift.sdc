# cmp_unit scan shift mode
set mode_clock scan_clk

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the clock mux on scan_clk, as the tester does while shifting
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its tree to the scan enables and the gates' test
# enables is timed as a west input, including the capture edge after its fall.

source constraints/interface.tcl
source constraints/derates.tcl
