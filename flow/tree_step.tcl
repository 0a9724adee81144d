# Tree step timing report

source flow/setup.tcl
set stage $::env(FLOW_STAGE)
load_stage $stage
read_sdc $func_sdc
if {[info exists ::env(FLOW_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Find the loop's registers and macro pins
set walker_request [get_cells {u_walker.req_index* u_walker.req_valid*}]
set walker_entry [get_cells {u_walker.entry* u_walker.window* u_walker.byte_present* u_walker.node*}]
set walker_next [get_cells {u_walker.req_index* u_walker.req_valid* u_walker.node* u_walker.state* u_walker.steps*}]
set macro_inputs [get_pins -of_objects [get_cells {u_cache.*u_macro}] -filter "direction == input"]
set macros [get_cells {u_cache.*u_macro}]

# Report the worst path of each cycle
set report $results/${stage}_tree_step.rpt
set cycles [list \
  A "request flop to the macro inputs" [list -from $walker_request -to $macro_inputs] \
  R "macro read to the walker's entry" [list -from $macros -to $walker_entry] \
  M "entry and window compare to the next request" [list -from $walker_entry -to $walker_next]]
set out [open $report w]
foreach {cycle meaning arguments} $cycles {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} {
    puts $out "cycle $cycle ($meaning): no path found"
    puts "tree step: cycle $cycle has no path"
    close $out
    exit 1
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts $out "cycle $cycle ($meaning): worst setup slack [format %.1f $slack] ps"
  puts "tree step: cycle $cycle ($meaning) worst setup slack [format %.1f $slack] ps"
  close $out
  report_checks -path_delay max -corner SS -group_path_count 1 -fields {fanout} {*}$arguments >> $report
  set out [open $report a]
}
close $out
puts "tree step: written to $report"
