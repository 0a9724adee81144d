# Trial global route

source flow/setup.tcl
load_stage 2_place
read_sdc $flow_sdc
set_routing_layers -signal M2-M7

# Route globally with the routing stage's adjustments
# Overflow is allowed here so that the report shows where a floorplan falls short.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -allow_congestion -verbose -congestion_report_file $results/2_place_route_congestion.rpt \
  -guide_file $results/2_place_route.guide

# Report timing on the global routes at the slow corner, clocks ideal
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts "trial_route: done"
