# Database of the fixed layout
#
# Starts from the connected database that flow/eco2.tcl wrote from 1.3's final
# database (so every object keeps its order, name and dont_touch flag, and the
# abstract comes out as 1.3's), and draws the touched nets' new wiring, read
# from the routed scratch DEF, with the wire encoder. make then checks that the
# DEF written here carries exactly the spliced DEF's wiring.

source flow/setup.tcl
read_db $results/eco2_connected.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the touched nets' routing from the scratch DEF
set touched {}
set file [open $results/eco2_nets.txt]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set touched $line {}
  }
}
close $file

set file [open $results/eco2_routed_scratch.def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text]
if {$start < 0 || $stop < 0} {
  error "eco2_load: no NETS section in the routed scratch DEF"
}
set current ""
foreach line [split [string range $text $start $stop] "\n"] {
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set current [string map {\\ ""} $name]
    continue
  }
  if {$current eq "" || ![dict exists $touched $current]} {
    continue
  }
  if {[regexp {^\s*(?:\+ ROUTED|NEW)\s+(.*?)\s*;?\s*$} $line -> route]} {
    dict lappend touched $current $route
  }
}

# Draw each net's wiring
proc draw_route {encoder route name} {
  global tech block
  set layer [$tech findLayer [lindex $route 0]]
  if {$layer eq "NULL"} {
    error "eco2_load: net $name: unknown layer in $route"
  }
  $encoder newPath $layer ROUTED
  set rest [string trim [string range $route [string length [lindex $route 0]] end]]
  set last {}
  while {[regexp {^\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)$} $rest -> x y rest]} {
    if {$x eq "*"} { set x [lindex $last 0] }
    if {$y eq "*"} { set y [lindex $last 1] }
    $encoder addPoint $x $y
    set last [list $x $y]
  }
  set rest [string trim $rest]
  if {[regexp {^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$} $rest -> x1 y1 x2 y2]} {
    $encoder addRect $x1 $y1 $x2 $y2
  } elseif {$rest ne ""} {
    set via [$tech findVia $rest]
    if {$via eq "NULL"} {
      error "eco2_load: net $name: via $rest is not a technology via"
    }
    $encoder addTechVia $via
  }
  if {[llength $last] == 0} {
    error "eco2_load: net $name: no point in $route"
  }
}

set encoder [odb::dbWireEncoder]
set segments 0
dict for {name routes} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength $routes] == 0} {
    error "eco2_load: net $name is missing or not routed in the scratch DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco2_load: net $name still has wires"
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach route $routes {
    draw_route $encoder $route $name
    incr segments
  }
  $encoder end
}
puts "eco2_load: drew [dict size $touched] nets, $segments paths"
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
