# ECO round

source flow/setup.tcl
load_stage 4_route
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Read sign-off's parasitics or extract them
if {[info exists ::env(ECO_SPEF_SS)] && [info exists ::env(ECO_SPEF_FF)]} {
  read_spef -corner SS $::env(ECO_SPEF_SS)
  read_spef -corner FF $::env(ECO_SPEF_FF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_eco_before.spef
  read_spef $results/5_eco_before.spef
}

# Read the constraints again on these wires
read_sdc $flow_sdc
report_worst_slack -max
report_worst_slack -min

# Shorten the worst paths of chosen inputs
# FLOW_ECO_FAST_INPUTS, FLOW_ECO_FAST_INPUT_REACH (release 2.2): the worst
# path from each of these ports sets its group's setup in the hand-off views.
# Its reach is its setup slack plus the port's own arrival, which holds the
# outside budget and the clock offset: the period less the uncertainty and the
# view's setup. While the reach stays under the target, in ps, the RVT cell on
# the path with the longest delay becomes LVT. Hold buffers stay as they are,
# and the hold repair below sees the faster paths.
set fast_inputs [flow_setting FLOW_ECO_FAST_INPUTS ""]
if {[llength $fast_inputs]} {
  set fast_target [flow_setting FLOW_ECO_FAST_INPUT_REACH 0]
  foreach port $fast_inputs {
    set swapped {}
    while 1 {
      set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
      set pins [lreverse [[$path_end path] pins]]
      set port_arrival [get_property [lindex $pins 0] arrival_max_rise]
      set reach [expr {[$path_end slack] * 1e12 + $port_arrival}]
      if {$reach >= $fast_target} {
        break
      }
      set slowest ""
      set slowest_delay 0.0
      set previous ""
      foreach pin $pins {
        set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        set inst NULL
        if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name]} {
          set inst [$block findInst $inst_name]
        }
        if {$previous ne "" && $inst ne "NULL" && [get_property $pin direction] eq "output"} {
          set master [[$inst getMaster] getName]
          set delay [expr {$arrival - $previous}]
          if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base] && ![string match hold* [$inst getName]]
              && ![$inst isDoNotTouch] && [[ord::get_db] findMaster ${base}_ASAP7_75t_L] ne "NULL" && $delay > $slowest_delay} {
            set slowest $inst
            set slowest_delay $delay
          }
        }
        set previous $arrival
      }
      if {$slowest eq ""} {
        break
      }
      regexp {^(.*)_ASAP7_75t_R$} [[$slowest getMaster] getName] -> base
      $slowest swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      lappend swapped [$slowest getName]
    }
    puts [format "eco: %s reaches %.1f ps (target %.1f) after %d cells to LVT: %s" $port $reach $fast_target \
      [llength $swapped] $swapped]
  }
}

# Repair with the fillers out
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Trim the clock leaves towards the mean register arrival
# FLOW_ECO_SKEW_TRIM (release 3.0): on extracted wires, the clock leaves are
# sized towards the mean register arrival (flow/skew_trim.tcl), since repair
# and routing left 5 to 9 ps more skew than the tree had (runs 60 and 61).
if {[flow_setting FLOW_ECO_SKEW_TRIM 0]} {
  source flow/skew_trim.tcl
  trim_clock_leaves
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_setting FLOW_ECO_SETUP_MARGIN 5]
repair_timing -hold -hold_margin [flow_setting FLOW_ECO_HOLD_MARGIN 2]

# Give spare setup slack back as leakage
# The repairs before routing size all cells together and leave SLVT on paths
# that met with room to spare. Cells keep their footprint, so that a Vt swap
# moves nothing, and hold is repaired again after it.
# FLOW_ECO_RECOVER_BAR_SLVT keeps SLVT barred while it runs, as the route
# stage does, since the recovery otherwise took 46 cells of release 3.1 to
# SLVT while it took others back (run 65).
set recover [flow_setting FLOW_ECO_RECOVER_POWER 0]
if {$recover > 0} {
  set bar_slvt [flow_setting FLOW_ECO_RECOVER_BAR_SLVT 0]
  if {$bar_slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
  repair_timing -recover_power $recover -setup_margin [flow_setting FLOW_ECO_RECOVER_MARGIN 25] -match_cell_footprint
  if {$bar_slvt} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
  }
  repair_timing -hold -hold_margin [flow_setting FLOW_ECO_HOLD_MARGIN 2]
}

# Take SLVT cells back to LVT where the block keeps its margin
# FLOW_ECO_SLVT_BACK, a setup margin in ps: the repairs before routing chose
# SLVT on the global routes' estimate, and on extracted wires a path can keep
# its margin without it. Each SLVT cell in turn becomes LVT, and goes back to
# SLVT if the block's worst setup slack falls under the margin. The footprint
# is the same, so nothing moves.
set slvt_margin [flow_setting FLOW_ECO_SLVT_BACK ""]
if {$slvt_margin ne ""} {
  set back 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$lvt eq "NULL"} {
      lappend kept [$inst getName]
      continue
    }
    $inst swapMaster $lvt
    if {[worst_slack -max] < $slvt_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend kept [$inst getName]
    } else {
      incr back
    }
  }
  puts "eco: $back SLVT cells back to LVT, [llength $kept] kept for the margin of $slvt_margin ps: $kept"
  report_worst_slack -max
}

# Let only new and resized cells move
# Cells that the repair left alone are locked while the legalizer runs, then freed.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Close the spare rings to the legalizer again (release 2.0)
# The route stage opened them to the fill, and a new cell legalized there would
# take a fix's routing room. Each ring is the cluster's box widened by the ring,
# less the cluster's own cells, since a hard blockage may not cover a fixed cell.
if {[flow_setting FLOW_ECO_SPARE_RINGS 0]} {
  source flow/spares.tcl
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ring_x [expr {round($spare_ring_x * $dbu)}]
  set ring_y [expr {round($spare_ring_y * $dbu)}]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  set ring_blockages {}
  dict for {cluster insts} $clusters {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set rows [dict create]
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
    set x0 [expr {int($x0) - $ring_x}]
    set x1 [expr {int($x1) + $ring_x}]
    set y0 [expr {int($y0)}]
    set y1 [expr {int($y1)}]
    set strips [list [list $x0 [expr {$y0 - $ring_y}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $ring_y}]]]
    dict for {row spans} $rows {
      lassign $row row_y0 row_y1
      set x $x0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span cell_x0 cell_x1
        if {$cell_x0 > $x} {
          lappend strips [list $x $row_y0 $cell_x0 $row_y1]
        }
        set x [expr {max($x, $cell_x1)}]
      }
      if {$x < $x1} {
        lappend strips [list $x $row_y0 $x1 $row_y1]
      }
    }
    foreach strip $strips {
      lappend ring_blockages [odb::dbBlockage_create $block {*}$strip]
    }
  }
  puts "eco: [llength $ring_blockages] blockages close the rings of [dict size $clusters] spare clusters"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $changed cells new or resized"

# Open the rings to the fill
if {[flow_setting FLOW_ECO_SPARE_RINGS 0]} {
  foreach blockage $ring_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Reroute what changed
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
detailed_route -output_drc $results/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement -verbose
save_stage 5_eco

# Report on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
