# Scan enable paths in shift mode

source flow/setup.tcl
set stage $::env(SCAN_STAGE)
load_stage $stage
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SCAN_SPEF)]} {
  read_spef $::env(SCAN_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the worst setup path at SS and hold path at FF from the scan_en port
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
report_checks -from [get_ports scan_en] -path_delay max -corner SS -format full_clock_expanded -fields {slew fanout} -digits 1
report_checks -from [get_ports scan_en] -path_delay min -corner FF -format full_clock_expanded -fields {slew fanout} -digits 1
foreach corner {SS FF} {
  foreach type {max min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $type -corner $corner] 0]
    puts [format "scan_en: %s %s worst slack %.1f ps at %s" $corner [expr {$type eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
