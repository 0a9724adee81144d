# Database of the fixed layout, from the spliced DEF
#
# The spliced DEF holds the start layout with the fix's connections and the
# touched nets' new wiring. It is read into a new database, dont_touch is set
# again where the start layout had it (less what the fix cleared), and the
# stage is saved as the ECO stage, for the release's final step.

source flow/setup.tcl
read_def $results/eco2_spliced.def
set block [ord::get_db_block]

set kept 0
set file [open $results/eco2_dont_touch.txt]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "eco2_load: no $kind $name in the spliced layout"
  }
  $object setDoNotTouch 1
  incr kept
}
close $file
puts "eco2_load: dont_touch set again on $kept instances and nets"
save_stage 5_eco

# Extract the wires and report the fix's paths, as the ECO stage of a release does
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach net {eco2_halt_n eco2_pend_next} {
  report_checks -through [get_nets $net] -path_delay max -format end -group_path_count 3 -digits 1
  report_checks -through [get_nets $net] -path_delay min -format end -group_path_count 3 -digits 1
}
