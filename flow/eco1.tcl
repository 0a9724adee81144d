# ECO 1 on the released layout

source flow/setup.tcl
read_db $::env(ECO_START)
source $::env(ECO_CONES)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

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
    error "eco: no instance $name in the released layout"
  }
  return $inst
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

# Keep the released placement
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: released layout has [dict size $released] instances"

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

# Create the new registers as scan flops
set new_insts {}
set touched_nets {}
set cone_nets {}
foreach entry $eco_new_registers {
  lassign $entry name master d_net qn_net
  regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $master -> drive flavour
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  lappend new_insts $inst
  set net [odb::dbNet_create $block eco1_net$qn_net]
  [$inst findITerm QN] connect $net
  dict set cone_nets $qn_net $net
}

# Map each leaf of the cones to a net of the released layout
foreach entry $eco_leaves {
  lassign $entry net kind name pin
  if {[dict exists $cone_nets $net]} {
    continue
  }
  if {$kind eq "port"} {
    set port_net [[$block findBTerm $name] getNet]
    set loads [$port_net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
      set port_net [[$buffer findITerm Y] getNet]
    }
    dict set cone_nets $net $port_net
  } else {
    set leaf_net [[[find_inst $name] findITerm $pin] getNet]
    if {$leaf_net eq "NULL"} {
      error "eco: leaf $name/$pin has no net"
    }
    dict set cone_nets $net $leaf_net
  }
  lappend touched_nets [dict get $cone_nets $net]
}

# Copy the cone cells and their nets
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_cell$name]
  lappend new_insts $inst
  foreach {pin net} $pins {
    if {![dict exists $cone_nets $net]} {
      dict set cone_nets $net [odb::dbNet_create $block eco1_net[string map {[ _ ] _} $net]]
    }
    [$inst findITerm $pin] connect [dict get $cone_nets $net]
  }
}
puts "eco: created [llength $new_insts] cells"

# Feed the new registers from their cones
foreach entry $eco_new_registers {
  lassign $entry name master d_net
  [[find_inst $name] findITerm D] connect [dict get $cone_nets $d_net]
}

# Move the changed registers onto their new cones
set dead_nets {}
foreach entry $eco_changed_registers {
  lassign $entry name d_net
  set iterm [[find_inst $name] findITerm D]
  lappend dead_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $cone_nets $d_net]
}

# Remove the logic that no register reads any more
set removed {}
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|fakeregfile|TAPCELL)} $master]} {
      error "eco: a dead net is driven by $master [$driver getName]"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells that the changed registers no longer read"
foreach cell $removed {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
}

# Place each new cell at the centre of what it connects
# The new cells start at the centre of their released neighbours and are
# pulled towards each other in a few rounds.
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
        if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" || [$net getSigType] eq "CLOCK"} {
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

relax $new_insts 8

# Clock each new register from the nearest leaf buffer of its gate's branch
# The branch is followed from the gate's output through the tree's buffers,
# and a leaf is a buffer that drives register clock pins.
proc clock_leaves {gate_name} {
  set nets [list [[[find_inst $gate_name] findITerm GCLK] getNet]]
  set leaves {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net [inst_centre [$iterm getInst]] $registers]
        }
      }
    }
  }
  return $leaves
}

# Seat each new register beside the nearest leaf of its branch
# A leaf takes at most two new registers, so that the arrival at its other
# sinks, port registers among them, moves by a picosecond or so. Each register
# is placed at its leaf buffer and the cone cells are then pulled after it.
set leaf_choice {}
set leaf_added {}
set register_insts {}
foreach entry $eco_new_registers {
  lassign $entry name master d_net qn_net gate
  if {![dict exists $leaf_choice $gate]} {
    dict set leaf_choice $gate [clock_leaves $gate]
    puts "eco: branch of $gate has [llength [dict get $leaf_choice $gate]] leaves"
  }
  set inst [find_inst $name]
  lappend register_insts $inst
  set best ""
  foreach leaf [dict get $leaf_choice $gate] {
    set net_name [[lindex $leaf 0] getName]
    if {[dict exists $leaf_added $net_name] && [dict get $leaf_added $net_name] >= 2} {
      continue
    }
    set gap [distance [dict get $places [$inst getName]] [lindex $leaf 1]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $leaf $gap]
    }
  }
  lassign $best leaf gap
  lassign $leaf net centre registers
  dict incr leaf_added [$net getName]
  dict set places [$inst getName] $centre
  dict set register_leaf $name $net
}
set cone_insts {}
foreach inst $new_insts {
  if {[lsearch -exact $register_insts $inst] < 0} {
    lappend cone_insts $inst
  }
}
relax $cone_insts 8
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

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
set moved 0
foreach inst $new_insts {
  set target [dict get $places [$inst getName]]
  set moved [expr {max($moved, [distance $target [inst_centre $inst]])}]
}
puts "eco: new cells legal, the farthest [expr {$moved / 1000.0}] um from its target"

# Clock each new register from its leaf
foreach entry $eco_new_registers {
  set name [lindex $entry 0]
  set inst [find_inst $name]
  set net [dict get $register_leaf $name]
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr registers
    }
  }
  [$inst findITerm CLK] connect $net
  lappend touched_nets $net
  puts "eco: $name clocked by [$net getName], [expr {[distance [inst_centre $inst] [inst_centre $driver]] / 1000.0}] um from its buffer, [expr {$registers + 1}] registers"
}

# Stitch the new registers into the chains
# Each goes into the hop that it lengthens least, on one of the shortest
# chains, so that the chains stay within one flop of each other.
set chains {}
set order_in [open $::env(ECO_CHAINS_IN)]
while {[gets $order_in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $order_in
foreach entry $eco_new_registers {
  set name [lindex $entry 0]
  set inst [find_inst $name]
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
  set best ""
  dict for {chain names} $chains {
    if {[llength $names] != $shortest} {
      continue
    }
    for {set position 1} {$position < [llength $names]} {incr position} {
      set before [inst_centre [find_inst [lindex $names [expr {$position - 1}]]]]
      set after [inst_centre [find_inst [lindex $names $position]]]
      set here [inst_centre $inst]
      set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $chain $position $cost]
      }
    }
  }
  lassign $best chain position cost
  set names [dict get $chains $chain]
  set next [find_inst [lindex $names $position]]
  set hop_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $hop_net
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  lappend touched_nets $hop_net [[$next findITerm SE] getNet]
  dict set chains $chain [linsert $names $position $name]
  puts "eco: $name stitched into chain $chain at position $position"
}
set order_out [open $results/scan_chains.txt w]
puts $order_out "# chain position instance; scan_in drives position 0, and each flop inverts (QN)"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $order_out "$chain $position $name"
    incr position
  }
  puts "eco: chain $chain has $position flops"
}
close $order_out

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
foreach cell $removed {
  puts $dropped_out "[lindex $cell 0] logic"
}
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
    $inst rename eco1_fill_$added_fill
    incr added_fill
  }
}
puts "eco: $added_fill fill cells in the gaps"

# Power the new cells
global_connect

# Reroute what changed
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires taken off $rerouted released nets whose pins changed"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Route in detail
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
