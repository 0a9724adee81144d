# Routing congestion map

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CONGESTION_DEF)
source $platform/openRoad/make_tracks.tcl

# Route globally as the routing stage does
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -allow_congestion

# Write the congestion of each gcell
# The heat map is filled only with the graphical interface running.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
puts "congestion: wrote $::env(CONGESTION_CSV)"
exit
