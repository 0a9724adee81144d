# Scan insertion

set scan_chain_count 8

# Replace every flop by its scan twin
# The scan flops have one more pair of pins, so odb cannot swap the master in place.
# Each flop is rebuilt under its own name, which keeps the register names of synthesis.
proc scan_replace_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_input_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: replaced $count flops"
  return $count
}

# Put the test enable of synthesis's clock gates on scan_en
# Synthesis ties the test enable of each gate that it adds low. The scan enable
# tree takes every gate's test enable at placement, so moving them here first
# lets the tie cell go rather than stay on an empty net.
proc scan_connect_gates {enable_port} {
  set block [ord::get_db_block]
  set enable_net [scan_input_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $enable_net} {
      continue
    }
    $test_enable disconnect
    $test_enable connect $enable_net
    incr count

    # Drop a tie cell that no longer drives anything
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: $count clock gates take $enable_port"
  return $count
}

# Order the flops into balanced chains by location
# The core is cut into horizontal bands of equal flop count, one per chain.
# Each chain runs east along the lower half of its band and back west along
# the upper half, so that it starts and ends near the west edge.
proc scan_chain_order {} {
  global scan_chain_count
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set by_gate [expr {[flow_setting FLOW_SCAN_ORDER location] eq "gates"}]
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set band [lrange $flops $first $last]
    if {$by_gate} {
      lappend chains [scan_band_by_gate $band]
      continue
    }
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach flop [concat $outward $inward] {
      lappend order [lindex $flop 0]
    }
    lappend chains $order
  }
  return $chains
}

# Register gate that synthesis put in front of a flop, if any
proc scan_register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]
        && ![regexp {^u_[a-z]+_gate[.]u_gate$} [$driver getName]]} {
      return [$driver getName]
    }
  }
  return ""
}

# Order one band with each register gate's flops in one run
# FLOW_SCAN_ORDER=gates (release 2.2): a hop between flops behind the same
# register gate sees no skew, so the band's flops behind one gate are stitched
# one after the other, ordered by x, and the run goes into the band's walk at
# its centroid. Flops behind no register gate stay single.
proc scan_band_by_gate {band} {
  set runs {}
  foreach flop $band {
    lassign $flop inst x y
    set gate [scan_register_gate $inst]
    set key [expr {$gate eq "" ? "flop [$inst getName]" : "gate $gate"}]
    dict lappend runs $key $flop
  }
  set items {}
  dict for {key members} $runs {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend items [list [lsort -integer -index 1 $members] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Split the runs into the lower and upper half of the band by centroid
  set items [lsort -integer -index 2 $items]
  set half [expr {[llength $band] / 2}]
  set taken 0
  set outward {}
  set inward {}
  foreach item $items {
    if {$taken < $half} {
      lappend outward $item
    } else {
      lappend inward $item
    }
    incr taken [llength [lindex $item 0]]
  }
  set order {}
  foreach item [lsort -integer -index 1 $outward] {
    foreach flop [lindex $item 0] {
      lappend order [lindex $flop 0]
    }
  }
  foreach item [lsort -integer -decreasing -index 1 $inward] {
    foreach flop [lreverse [lindex $item 0]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Free a scan output from the constant that the RTL drives
# The port hangs on the tie cell itself or on a port buffer behind it. What is
# returned takes the chain's last flop: the port, or the buffer's input.
proc scan_output_sink {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set sink $bterm
  set tie_net [$bterm getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
      set tie_net [$sink getNet]
    }
  }
  $sink disconnect

  # Remove the tie cell once nothing else hangs on it
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  return $sink
}

proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Stitch the chains and write their order
proc scan_stitch {order_file} {
  set chains [scan_chain_order]
  set out [open $order_file w]
  puts $out "# chain position instance; scan_in drives position 0, and each flop inverts (QN)"
  set chain 0
  foreach order $chains {
    set net [scan_input_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
      }
      set net [$output getNet]
      puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    [scan_output_sink "scan_out\[$chain\]"] connect $net
    puts "scan: chain $chain has $position flops"
    incr chain
  }
  close $out
}

# Buffer scan_en as a tree of its own
# Loads are clustered by location, each cluster gets a buffer at its centre,
# and the cluster buffers are clustered again until one buffer drives them all.
proc scan_enable_tree {port_name leaf_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm $port_name] getNet]

  # Gather the test enables of scan flops and clock gates
  set loads {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      lappend loads [$inst findITerm SE]
    } elseif {[string match ICG* $master_name]} {
      lappend loads [$inst findITerm SE]
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # Remove what synthesis hung on the port
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set out_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
  }

  set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
  set level 0
  while {[llength $loads] > $leaf_fanout} {
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set loads [scan_enable_level $loads $leaf_fanout $master $level]
    incr level
  }
  foreach iterm $loads {
    $iterm connect $port_net
  }
  puts "scan: scan_en tree of $level levels"
}

# Put one buffer between the scan enable port and its tree
# The tree's top loads hang on the port net itself, and the port buffering
# leaves that net alone, so the port would meet logic directly.
proc scan_enable_root {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${port_name}_root_buffer]
  set root_net [odb::dbNet_create $block ${port_name}_root]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  lassign [$port getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: $port_name drives [llength [$root_net getITerms]] loads through one buffer"
}

proc scan_enable_level {loads fanout master level} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $iterm $x $y]
  }

  # Cut into square tiles of about fanout loads each
  set clusters [expr {int(ceil(double([llength $points]) / $fanout))}]
  set columns [expr {int(ceil(sqrt($clusters)))}]
  set points [lsort -integer -index 1 $points]
  set per_column [expr {int(ceil(double([llength $points]) / $columns))}]
  set drivers {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $points [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
      set group [lrange $strip $start [expr {$start + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set name scan_en_buffer_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block scan_en_net_${level}_$index]
      [$buffer findITerm Y] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr index
    }
  }
  return $drivers
}
