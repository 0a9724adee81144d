# Routing

source flow/setup.tcl
load_stage 3_cts
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]

# Route signals on M2 to M7, clock trees from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally
# The lower layers lose more capacity, because the rails, the cell pins and
# the channels' macro pins crowd them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $results/4_route_congestion.rpt

# Repair on global routes
# The constraints are read again on these wires, because the port budgets
# count from the register whose clock arrives nearest the mean, and the tree
# read without wires can pick another one.
estimate_parasitics -global_routing
read_sdc $flow_sdc
global_route -start_incremental
repair_design
# The layout tool's own options for this repair come from its make include
# (PNR_ROUTE_REPAIR_OPTIONS); release 2.1 keeps it to the paths under the margin.
set repair_options {}
if {[info exists ::env(PNR_ROUTE_REPAIR_OPTIONS)]} {
  set repair_options $::env(PNR_ROUTE_REPAIR_OPTIONS)
}
repair_timing -setup -setup_margin [flow_setting FLOW_ROUTE_SETUP_MARGIN 5] {*}$repair_options

# Give setup slack above the margin back for power
# FLOW_ROUTE_RECOVER_POWER is the share of paths with slack to work on; release
# 2.1 takes the LVT cells that synthesis chose back to RVT where the margin holds.
# SLVT stays barred while it runs, since it otherwise took 263 cells to SLVT
# (run 45) and gave back a third of the leakage that it saved.
set recover [flow_setting FLOW_ROUTE_RECOVER_POWER 0]
if {$recover > 0} {
  set_dont_use *_ASAP7_75t_SL
  repair_timing -recover_power $recover -setup_margin [flow_setting FLOW_ROUTE_RECOVER_MARGIN 35]
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
}
repair_timing -hold -hold_margin [flow_setting FLOW_ROUTE_HOLD_MARGIN 2]
detailed_placement
global_route -end_incremental
check_placement -verbose

# Check antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Open the spare clusters' rings to the fill (release 1.3)
# They are the block's only hard placement blockages.
if {[flow_setting FLOW_SPARES 0]} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Fill the rows before detailed routing
# Decap placed after routing can break the spacing to wires that are already
# there. Every threshold flavour needs fillers of its own implant.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Route in detail
detailed_route -output_drc $results/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement -verbose
save_stage 4_route

# Report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
read_spef $results/4_route.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
