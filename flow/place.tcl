# Placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 1_floorplan
read_sdc $flow_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# Place for timing
# The scan enable is kept from the placer's buffering, because it gets a tree of its own below.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.65
unset_dont_touch [get_nets scan_en]

# Add the spare cells (release 1.3), before the chains are stitched so that
# they take the spare flops by location
if {[flow_setting FLOW_SPARES 0]} {
  source flow/spares.tcl
  spare_insert $results/spare_clusters.txt
}

# Stitch the chains by location and buffer the scan enable
scan_stitch $results/scan_chains.txt
scan_enable_tree scan_en 24
if {[flow_setting FLOW_SCAN_EN_ROOT_BUFFER 0]} {
  scan_enable_root scan_en
}

# Buffer the ports and repair slew, load and setup
# Setup is repaired here with ideal clocks, so that the placed block shows what
# each cycle keeps in hand before the tree is built.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# Report at the slow corner, clocks ideal
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

# Stop on an unconstrained endpoint, an illegal macro or a loose supply pin
set check_file $results/2_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $check_file
set file [open $check_file]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  error "place: the constraints leave endpoints or clocks open, see $check_file"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "place: macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "place: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "place: constraints, macros and supplies checked"

save_stage 2_place
