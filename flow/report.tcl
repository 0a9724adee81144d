# Stage timing report

source flow/setup.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
load_stage $stage
read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
if {[info exists ::env(FLOW_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $results/${stage}_$mode.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -corner FF -group_path_count 5 >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: $stage $mode setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "report: written to $report"
