# Route the nets of a metal-only fix in a scratch copy of the layout
#
# The scratch DEF (flow/eco2_def.py hold) holds every other routed net as
# special wiring, which the router keeps as it is, so only the touched nets
# are routed. Read from the DEF: the router's session on the saved database
# of the start layout does not serve here.

set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $results/eco2_held.def
set block [ord::get_db_block]

# Only the touched nets are regular nets with pins to route
set touched {}
set file [open $results/eco2_nets.txt]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend touched $line
  }
}
close $file
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr regular
    if {[lsearch -exact $touched [$net getName]] < 0} {
      error "eco2_route: net [$net getName] is neither held nor touched"
    }
  }
}
puts "eco2_route: $regular regular nets to route, [llength $touched] touched"

# Route on the layers of the release's signal nets
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $results/eco2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Violations left in the scratch copy must not touch a routed net
# The held wiring is drawn with grown ends and clock spacing, so shapes of two
# held nets may break a rule here that the real layout keeps; those stay out.
set touched_violations 0
set held_violations 0
set file [open $results/eco2_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set hit 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $touched $name] >= 0} {
        set hit 1
      }
    }
    if {$hit} {
      incr touched_violations
      puts "eco2_route: violation on a routed net: $sources"
    } else {
      incr held_violations
    }
  }
}
close $file
puts "eco2_route: $touched_violations violations on the routed nets, $held_violations between held wires only"
if {$touched_violations > 0} {
  error "eco2_route: the routed nets break the rules"
}

write_def $results/eco2_routed_scratch.def
puts "eco2_route: wrote $results/eco2_routed_scratch.def"
