# Port budgets by interface

# Drivers and loads
set clock_ports [get_ports {clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count every budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $mode_clock]

# West edge: core channels, control and scan, 400 ps outside the block
set west_inputs [get_ports {rst_n test_mode scan_en scan_in[*] cmd_valid cmd_data[*] rsp_ready int_req ld_valid ld_data[*] ld_first st_ready}]
set west_outputs [get_ports {scan_out[*] cmd_ready rsp_valid rsp_data[*] ld_ready st_valid st_data[*] st_strb[*]}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# North edge: L2 port, 600 ps in and 550 ps out outside the block
set north_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_tag[*] l2_rsp_data[*] l2_rsp_error}]
set north_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_tag[*]}]
set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
