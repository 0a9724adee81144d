# Worst paths by group

# Read the layout with sign-off's parasitics at SS and FF
source flow/setup.tcl
read_db $::env(PATHS_DB)
read_spef -corner SS $::env(PATHS_SPEF)/SS.spef
read_spef -corner FF $::env(PATHS_SPEF)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Group the paths of the tree step, the unpacker and the ports
set walker_request [get_cells {u_walker.req_index* u_walker.req_valid*}]
set walker_entry [get_cells {u_walker.entry* u_walker.window* u_walker.byte_present* u_walker.node*}]
set walker_next [get_cells {u_walker.req_index* u_walker.req_valid* u_walker.node* u_walker.state* u_walker.steps*}]
set macro_inputs [get_pins -of_objects [get_cells {u_cache.*u_macro}] -filter "direction == input"]
set macros [get_cells {u_cache.*u_macro}]
set groups [list \
  cycle_A [list -from $walker_request -to $macro_inputs] \
  cycle_R [list -from $macros -to $walker_entry] \
  cycle_M [list -from $walker_entry -to $walker_next] \
  unpacker_to_source [list -from [get_cells u_unpacker.*] -to [get_cells u_source.*]] \
  west_in [list -from [get_ports {rst_n cmd_valid cmd_data[*] rsp_ready int_req ld_valid ld_data[*] ld_first st_ready}]] \
  west_out [list -to [get_ports {cmd_ready rsp_valid rsp_data[*] ld_ready st_valid st_data[*] st_strb[*]}]] \
  l2_in [list -from [get_ports {l2_req_credit l2_rsp_valid l2_rsp_tag[*] l2_rsp_data[*] l2_rsp_error}]] \
  l2_out [list -to [get_ports {l2_req_valid l2_req_addr[*] l2_req_tag[*]}]] \
  all {}]

# Print the worst setup slack at SS and hold slack at either corner of each group
# The setup path of each group goes in full into the report file.
set report [open $::env(PATHS_REPORT) w]
close $report
foreach {name arguments} $groups {
  set setup [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$arguments] 0]
  set hold [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 {*}$arguments] 0]
  if {$setup eq "" || $hold eq ""} {
    puts "paths: $name has no path"
    exit 1
  }
  puts [format "paths: %-18s setup %7.1f  hold %6.1f  start %s  end %s" $name \
    [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]] \
    [get_full_name [$setup startpoint]] [get_full_name [$setup endpoint]]]
  set report [open $::env(PATHS_REPORT) a]
  puts $report "== $name"
  close $report
  report_checks -path_delay max -corner SS -group_path_count 1 -fields {slew cap fanout} {*}$arguments >> $::env(PATHS_REPORT)
}
report_tns -max
puts "paths: setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
