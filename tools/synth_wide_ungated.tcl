# cmp_unit synthesis, release 3.0 without clock gates
# Usage: gatesyn tools/synth_wide_ungated.tcl OUT_DIR SDC FILE_LIST [units]
# The recipe is release 1.0's (tools/synth.tcl) with the row macros. Its netlist
# is the middle step of release 3.0's equivalence, between the RTL and the
# gated netlist.
lassign $argv out_dir sdc file_list units
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, RVT first, then LVT, then the macros
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach macro {fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Keep scan twins possible and leave clock gates to the wrappers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep registers as written so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers

# Keep the units apart only for the count by unit
if {$units eq "units"} {
    set_keep_hierarchy -all
}

# Read the design with the macro models as boxes
set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top cmp_unit -blackbox {fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep the always-enabled gate of the free branch, which balances that branch to the gated tree
set_dont_touch [get_cells u_free_gate.u_gate]

synthesize -effort medium -stages $out_dir/stages
report_results
report_design_area
report_cell_usage
if {$units eq "units"} {
    stat
}
write_netlist $out_dir/cmp_unit.v
