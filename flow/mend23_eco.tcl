# Release 2.3: the mends as a functional ECO on release 2.2's final layout
#
# Reads the ECO logic's cells and connections (ECO_PATCH, from
# flow/eco_patch.py), creates the cells, wires their inputs to the nets that
# the connection list names and moves the listed pins onto their outputs. The
# new cells are placed at the centre of what they connect, clear of the spare
# clusters' rings, and legalized with every released cell locked; the fill
# goes back around them. Only the nets that gained or lost a pin are routed
# again. No released cell moves, and no register, clock gate or clock buffer
# is added, so the clock tree, the scan chains and the spares stay 2.2's.

source flow/setup.tcl
read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Name an instance as the database writes it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start layout"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note the released placement
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: start layout has [dict size $released] instances"

# Read the input nets before any pin moves
set port_nets {}
foreach entry $eco_inputs {
  lassign $entry port name pin
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin has no net, for input $port"
  }
  dict set port_nets $port $net
  puts "eco: input $port reads [$net getName] ($name/$pin)"
}
foreach entry $eco_outputs {
  lassign $entry port name pin
  set iterm [find_iterm $name $pin]
  if {![$iterm isInputSignal]} {
    error "eco: $name/$pin is not an input, so output $port can't drive it"
  }
}

# Take the fill out of the rows
# Every fill cell is noted, and those that no new cell overlaps go back under
# their own names and places once the new cells are legal.
set fill_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fill_cells [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: took out [llength $fill_cells] fill cells"
global_route -start_incremental

# Create the cells and their nets
set new_insts {}
set touched_nets {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set master_db [$db findMaster $master]
  if {$master_db eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_db mend23_$name]
  lappend new_insts $inst
  foreach {pin net} $pins {
    if {![dict exists $port_nets $net]} {
      dict set port_nets $net [odb::dbNet_create $block mend23_[string map {[ _ ] _} $net]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [dict get $port_nets $net]
  }
}
puts "eco: created [llength $new_insts] cells"
dict for {port net} $port_nets {
  lappend touched_nets $net
}

# Move the listed pins onto the outputs
set left_nets {}
foreach entry $eco_outputs {
  lassign $entry port name pin
  set iterm [find_iterm $name $pin]
  set old [$iterm getNet]
  # The layout keeps its register gates dont_touch; the mark is lifted for the
  # move alone
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $port_nets $port]
  $inst setDoNotTouch $kept
  lappend touched_nets $old
  lappend left_nets $old
  puts "eco: $name/$pin moved from [$old getName] to [[dict get $port_nets $port] getName]"
}

# No net may be left without loads: the ECO logic reads every net that a
# moved pin leaves, or the start layout's other cells do
foreach net [lsort -unique $left_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    error "eco: [$net getName] has no load left"
  }
}

# Place each new cell at the centre of what it connects
# The new cells start at the core's centre and are pulled towards their
# released neighbours and each other in a few rounds.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
set places {}
foreach inst $new_insts {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc relax {insts rounds} {
  global places new_names
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $new_names $other_name]} {
            set point [dict get $places $other_name]
          } else {
            set point [inst_centre $other_inst]
          }
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
          incr count
        }
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}

relax $new_insts 12
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Keep the spare clusters' rings clear: each cluster's box grown by the
# recipe's ring is blocked while the new cells are legalized
source flow/spares.tcl
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    if {[dict exists $cluster_boxes $cluster]} {
      lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
      dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set ring_x [expr {round($spare_ring_x * $units)}]
set ring_y [expr {round($spare_ring_y * $units)}]
set ring_blockages {}
dict for {cluster box} $cluster_boxes {
  lassign $box x0 y0 x1 y1
  lappend ring_blockages [odb::dbBlockage_create $block [expr {$x0 - $ring_x}] [expr {$y0 - $ring_y}] \
    [expr {$x1 + $ring_x}] [expr {$y1 + $ring_y}]]
}
puts "eco: [llength $ring_blockages] spare clusters' rings blocked"

# Legalize the new cells with every released cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $ring_blockages {
  odb::dbBlockage_destroy $blockage
}
set moved 0
foreach inst $new_insts {
  set target [dict get $places [$inst getName]]
  set moved [expr {max($moved, [distance $target [inst_centre $inst]])}]
}
puts "eco: new cells legal, the farthest [expr {$moved / double($units)}] um from its target"

# No new cell may stand in a ring
foreach inst $new_insts {
  set box [$inst getBBox]
  dict for {cluster cbox} $cluster_boxes {
    lassign $cbox x0 y0 x1 y1
    if {[$box xMin] < $x1 + $ring_x && $x0 - $ring_x < [$box xMax] && [$box yMin] < $y1 + $ring_y && $y0 - $ring_y < [$box yMax]} {
      error "eco: [$inst getName] stands in the ring of spare cluster $cluster"
    }
  }
}

# Put the fill back where no new cell stands
# Fill under a new cell is dropped, and the gaps left around the new cells
# get fill of their own, named apart from the released fill.
set rows {}
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach cell $fill_cells {
  lassign $cell name master location orient
  set master [$db findMaster $master]
  lassign $location x y
  set x_end [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set overlap 1
      }
    }
  }
  if {$overlap} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: restored $restored fill cells, dropped [llength $dropped] under new cells"
set dropped_out [open $results/eco_removed.txt w]
foreach name $dropped {
  puts $dropped_out "$name fill"
}
close $dropped_out

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set added_fill 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename mend23_fill_$added_fill
    incr added_fill
  }
}
puts "eco: $added_fill fill cells in the gaps"

# Check that no released cell moved
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved_cells
      puts "eco: $name moved or changed"
    }
  }
}
if {$moved_cells > 0} {
  error "eco: $moved_cells released cells moved or changed"
}
puts "eco: no released cell moved"

# Power the new cells
global_connect

# Route again what changed
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires taken off $rerouted released nets whose pins changed; [llength [lsort -unique $touched_nets]] nets touched"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach entry $eco_outputs {
  lassign $entry port name pin
  report_checks -through [get_pins [db_name $name]/$pin] -path_delay max -format end
  report_checks -through [get_pins [db_name $name]/$pin] -path_delay min -format end
}
