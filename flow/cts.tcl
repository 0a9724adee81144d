# Clock tree

source flow/setup.tcl
load_stage 2_place
read_sdc $flow_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# Price clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macros off their clock nets
# Left on the tree, the SRAMs would be balanced with the registers and clocked
# late at their many inputs. They are hung on earlier taps below instead.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# Size up the clock gates and keep them and the clock mux as placed
# Each gate drives the root of its branch, and the RTL's ICGx1 gave the expansion
# branch an output slew near 280 ps once anything more hung on it. ICGx4 in LVT
# has the same function and pins, so the gates stay as the RTL has them. The
# gates that synthesis adds each serve one register group, and stay as they are.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_[a-z]+_gate[.]u_gate$} [$inst getName]]} {
    $inst swapMaster $gate_master
  }
  if {[string match ICG* [[$inst getMaster] getName]] || [string match *clock_mux* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Make the clock mux a faster cell
# FLOW_CTS_MUX_CELL (release 2.2): the mux stands in front of every register,
# so its delay is the whole tree's.
set mux_cell [flow_setting FLOW_CTS_MUX_CELL ""]
if {$mux_cell ne ""} {
  set mux [$block findInst u_clock_mux.u_clock_select]
  $mux setDoNotTouch 0
  $mux swapMaster [[ord::get_db] findMaster $mux_cell]
  $mux setDoNotTouch 1
}

# Cut a group of clock pins in two along its longer side until each part is
# small enough for one gate to drive
proc split_pins {points limit span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  if {[llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_pins [lrange $sorted $half end] $limit $span]
}

# Copy the register gates so that each copy drives one compact cluster
# FLOW_CTS_GATE_SPLIT, FLOW_CTS_GATE_SPAN, FLOW_CTS_GATE_CELL (release 2.2):
# a register gate of synthesis drove up to 64 registers through a subtree of
# its own, and the tree put the gate itself at the leaves of its branch, two
# levels deeper than the other registers. Each copy takes the gate's enable
# and test enable, stands at the centroid of its registers and drives them
# directly, so that it takes the place of a leaf buffer. The gate cell is
# chosen by the cluster's size (entries CELL:MOST), so that copies with few
# registers are not early against those with many.
set register_gates {}
set gate_limit [flow_setting FLOW_CTS_GATE_SPLIT 0]
if {$gate_limit > 0} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gate_span [expr {[flow_setting FLOW_CTS_GATE_SPAN 40] * $dbu}]
  set gate_cells [flow_setting FLOW_CTS_GATE_CELL ICGx4_ASAP7_75t_R:64]
  set gate_master [[ord::get_db] findMaster [lindex [split [lindex $gate_cells end] :] 0]]
  set gates [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^clockgate}]
  set copies 0
  foreach name $gates {
    set gate [$block findInst $name]
    $gate setDoNotTouch 0
    $gate swapMaster $gate_master
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $iterm $x $y]
      }
    }
    set index 0
    foreach cluster [split_pins $points $gate_limit $gate_span] {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $gate_master ${name}_copy$index]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_copy${index}_clock]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach point $cluster {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $net
        }
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      $inst setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      foreach entry $gate_cells {
        lassign [split $entry :] cell most
        if {[llength $cluster] <= $most} {
          $inst swapMaster [[ord::get_db] findMaster $cell]
          break
        }
      }
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend register_gates [$inst getName]
      incr index
    }
  }
  puts "cts: [llength $gates] register gates made [llength $register_gates] leaf gates with $copies copies"
}

# Mark the register gates as leaves of the tree (the layout tool's hook)
if {[llength $register_gates] && [info exists ::env(PNR_CTS_GATE_HOOK)]} {
  source $::env(PNR_CTS_GATE_HOOK)
}

# Build the register tree
# The tool's own options for skew come from its make include (PNR_CTS_OPTIONS).
# FLOW_CTS_FLAVOUR: the buffers' threshold flavour, LVT unless a release trades
# latency for leakage (release 2.1 takes RVT, since a stopped tree only leaks).
set flavour [flow_setting FLOW_CTS_FLAVOUR L]
set clock_buffers [lmap size {BUFx4 BUFx6f BUFx8 BUFx12f} { string cat $size _ASAP7_75t_ $flavour }]
set tool_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
  set tool_options $::env(PNR_CTS_OPTIONS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_$flavour \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 {*}$tool_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Average the register clock arrival at the fast corner
proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc early_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_min_rise
}
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set sum [expr {$sum + [early_arrival [$inst findITerm CLK]]}]
    incr count
  }
}
set register_mean [expr {$sum / $count}]
puts [format "cts: mean register clock arrival %.1f ps over %d registers" $register_mean $count]

# Walk the tree below a clock net through its buffers
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hang each macro on an earlier tap
# At the fast corner a scan flop's clock-to-output is about 40 ps against the
# SRAMs' 50 ps hold, so each macro is clocked 27 ps before the registers that
# drive it. A buffer of its own just outside the clock pin is fed from a nearby
# tap of the same branch, and the taps that could suit are tried in turn.
proc place_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc driving_registers {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc add_macro_buffer {iterm index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$::flavour] macro_clock_buffer_$index]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer findITerm A
}

proc add_feed_buffer {input iterm index} {
  set block [ord::get_db_block]
  lassign [pin_side_xy $iterm] x y
  [$input getInst] setLocation $x $y
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::flavour] macro_clock_feed_$index]
  $feed setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_feed_net_$index]
  $net setSigType CLOCK
  [$feed findITerm Y] connect $net
  $input connect $net
  $feed findITerm A
}

proc choose_macro_tap {input iterm branch_net references lead} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [place_xy $iterm] pin_x pin_y
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }

  # Find the nearest taps that arrive before the target
  # Only tree buffers serve as taps. A gate's own output stays for its branch
  # root alone, since a long wire there slows the whole branch behind it.
  set target [expr {[pin_mean $references] - $lead}]
  set candidates {}
  foreach candidate [tree_nets $branch_net] {
    set driver [net_driver $candidate]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [early_arrival $driver] >= $target} {
      continue
    }
    lassign [place_xy $driver] x y
    lappend candidates [list $candidate [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
  }
  set candidates [lrange [lsort -real -index 1 $candidates] 0 15]
  if {[llength $candidates] == 0} {
    set candidates [list [list [lindex [tree_nets $branch_net] 1] 0]]
  }

  # Keep the tap that lands nearest the target
  # The macro buffer stands beside the tap's driver and drives the long wire to
  # the macro itself, so the tree net sees only a short stub. A tap high in the
  # tree still slows the registers a little, so the lead is measured against
  # their arrival after each trial.
  set buffer [$input getInst]
  set best [lindex $candidates 0 0]
  set best_error 1e9
  set at_pin [expr {[flow_setting FLOW_CTS_MACRO_BUFFER_AT_PIN 0] == 1}]
  foreach candidate $candidates {
    if {$at_pin} {
      lassign [pin_side_xy $iterm] x y
    } else {
      lassign [place_xy [net_driver [lindex $candidate 0]]] x y
    }
    $buffer setLocation $x $y
    $input connect [lindex $candidate 0]
    estimate_parasitics -placement
    set error [expr {abs([pin_mean $references] - [early_arrival $iterm] - $lead)}]
    if {$error < $best_error} {
      set best [lindex $candidate 0]
      set best_error $error
    }
    $input disconnect
  }
  if {$at_pin} {
    lassign [pin_side_xy $iterm] x y
  } else {
    lassign [place_xy [net_driver $best]] x y
  }
  $buffer setLocation $x $y
  $input connect $best
}

# Place a macro buffer just outside the macro's edge, level with its clock pin
# A row macro's clock pin can lie 50 um from the earliest tap, and its 25 fF
# at the end of that wire cost 20 to 35 ps with the buffer beside the tap (run
# 59). Beside the pin the buffer drives a short wire. With setting 1 the tap's
# own buffer drives the long wire, which slowed the tap's other registers by
# up to 18 ps (run 60); with setting 2 a feed buffer beside the tap drives it.
proc pin_side_xy {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [place_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set step [expr {round(1.5 * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $step}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  list $x [expr {min($y, [$box yMax] - $step)}]
}

# Choose the taps twice
# The second round sees the load that every macro buffer put on the tree.
set macro_lead 27.0
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  set references [driving_registers [$iterm getInst]]
  if {[llength $references] == 0} {
    set references [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"]
  }
  set input [add_macro_buffer $iterm $index]
  if {[flow_setting FLOW_CTS_MACRO_BUFFER_AT_PIN 0] == 2
      && [[[$iterm getInst] getMaster] getName] in [flow_setting FLOW_CTS_MACRO_AT_PIN_MASTERS [list [[[$iterm getInst] getMaster] getName]]]} {
    set input [add_feed_buffer $input $iterm $index]
  }
  choose_macro_tap $input $iterm $net $references $macro_lead
  lappend macro_buffers [list $input $iterm $net $references]
  incr index
}
foreach entry $macro_buffers {
  choose_macro_tap {*}$entry $macro_lead
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry input iterm net references
  puts [format "cts: %s/%s at %.1f ps, %.1f ps before its driving registers" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [early_arrival $iterm] [expr {[pin_mean $references] - [early_arrival $iterm]}]]
}

# Time the ports against the built tree
# The interface constraints count port delays from the mean register arrival,
# which they read once the tree is built.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trim the clock leaves towards the mean register arrival (release 3.0)
# Hold repair below then sees the trimmed tree, so that scan hops between
# branches take fewer hold buffers (flow/skew_trim.tcl).
if {[flow_setting FLOW_CTS_SKEW_TRIM 0]} {
  source flow/skew_trim.tcl
  trim_clock_leaves
}

# Repair setup, then hold at the fast corner
# SLVT is freed here so that repair takes it on the paths that need it. The
# delay cells (HB*xp67) are freed for hold, where each replaces several buffers
# on the port inputs, whose outside hold budget is 0.
unset_dont_use *_ASAP7_75t_SL

# Keep the other bars in SLVT too
# Freeing every SLVT cell also frees the SLVT scan flops and the barred sizes,
# and repair then swapped flops to SLVT, which launch 5 ps earlier at FF.
if {[flow_setting FLOW_CTS_KEEP_BARS 0]} {
  set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
}
unset_dont_use HB*xp67_ASAP7_75t_*

# Make the port buffers delay cells
# FLOW_PORT_BUFFER_CELL: the inputs toggle while the unit idles, and the
# smallest delay cell draws less on each edge than BUFx2 and adds delay that
# port-input hold would otherwise take from hold buffers. Setup repair below
# sizes up any that a port budget cannot afford.
# FLOW_PORT_BUFFER_KEEP (release 2.2): input ports whose buffers stay BUFx2.
# Their paths set the west inputs' setup in the views, which the delay cell
# would put 25 ps above 2.0's.
set port_cell [flow_setting FLOW_PORT_BUFFER_CELL ""]
set port_keep [flow_setting FLOW_PORT_BUFFER_KEEP ""]
if {$port_cell ne ""} {
  set port_master [[ord::get_db] findMaster $port_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      set ports [lmap bterm [[[$inst findITerm A] getNet] getBTerms] { $bterm getName }]
      if {[llength $ports] && [lindex $ports 0] in $port_keep} {
        continue
      }
      $inst swapMaster $port_master
      incr count
    }
  }
  puts "cts: $count port buffers made $port_cell"
}
# The layout tool's own options for this repair come from its make include
# (PNR_CTS_REPAIR_OPTIONS); release 2.1 keeps it to the paths under the margin.
set repair_options {}
if {[info exists ::env(PNR_CTS_REPAIR_OPTIONS)]} {
  set repair_options $::env(PNR_CTS_REPAIR_OPTIONS)
}
repair_timing -setup -setup_margin [flow_setting FLOW_CTS_SETUP_MARGIN 10] {*}$repair_options
repair_timing -hold -hold_margin [flow_setting FLOW_CTS_HOLD_MARGIN 5]
detailed_placement
check_placement -verbose
global_connect

# Report the tree and slack
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min

save_stage 3_cts
