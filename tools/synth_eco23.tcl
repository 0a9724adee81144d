# Synthesis of release 2.3's ECO logic (mend/eco23.sv), a module of its own
# Usage: gatesyn tools/synth_eco23.tcl OUT_DIR SOURCE
# The cells come from the RVT set at the slow corner with the block's
# dont-use list; the ECO stage places them in the 2.2 layout.
lassign $argv out_dir source
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 4

foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz] 0]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_rtl -top cmp_mend23_eco $source
synthesize -effort medium
report_design_area
report_cell_usage
write_netlist $out_dir/cmp_mend23_eco.v
