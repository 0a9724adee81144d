# Spare cells for metal-only fixes (release 1.3)
#
# The plan's section "Spare cells" gives the reasons for each choice here. The
# spares are created after global placement, in clusters that each hold the
# same cells, on a regular pitch over the standard-cell area and denser where
# the control units' registers stand, never in the bank channels. Each cluster
# is placed on legal sites and fixed before the other cells are legalized, with
# a ring kept free of logic round it until the rows are filled.

# The cells of one cluster: kind, master and count
# RVT, as most of the block's logic; a swap of threshold flavour would change
# an implant layer, so a metal-only fix takes the spare as it stands.
set spare_recipe {
  {flop  SDFHx1_ASAP7_75t_R  3}
  {inv   INVx2_ASAP7_75t_R   3}
  {buf   BUFx2_ASAP7_75t_R   1}
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2  NOR2x1_ASAP7_75t_R  2}
  {and2  AND2x2_ASAP7_75t_R  1}
  {or2   OR2x2_ASAP7_75t_R   1}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {ao22  AO22x1_ASAP7_75t_R  1}
  {ao32  AO32x1_ASAP7_75t_R  1}
  {xor2  XOR2x1_ASAP7_75t_R  2}
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# The clock gate whose branch clocks each spare flop, by its index
# One flop of every cluster on each gated branch, so that a fix finds a flop
# that runs with the unit it changes.
set spare_flop_gates {u_root_gate.u_gate u_compress_gate.u_gate u_expand_gate.u_gate}

# Where clusters stand, in um
# pitch: the regular grid; a point of the grid is at most pitch/2 + pitch/2
# from the nearest cluster, under the plan's reach of 30 um.
# unit_clusters: clusters within unit_reach of the centre of each control
# unit's registers, so that a fix made four times (one in each lane) or a small
# counter finds its cells. unit_gap: kept between the clusters that pass adds.
# target: the reach to which clusters are added at the control units.
# macro_clearance: kept from every macro edge, for the macros' pin access and
# the halo. channel_mouth: kept past each end of a bank channel, where its wires
# fan out. core_margin: kept from the core's edge, where the port buffers stand.
# ring_x, ring_y: kept free of logic round each cluster until the rows are
# filled, as routing room and pin access for a later fix.
set spare_pitch 25.0
set spare_unit_clusters 4
set spare_unit_reach 30.0
set spare_unit_gap 10.0
set spare_target 25.0
set spare_macro_clearance 3.0
set spare_channel_mouth 5.0
set spare_core_margin 3.0
set spare_ring_x 0.54
set spare_ring_y 0.27
set spare_max_clusters 32

# The control units, by the names of their registers
# The lanes are four units of their own inside the dispatch module.
set spare_units {
  {command  {u_command.*}}
  {dispatch {u_dispatch.*} {u_dispatch.g_lane*}}
  {lane0    {u_dispatch.g_lane?0?.*}}
  {lane1    {u_dispatch.g_lane?1?.*}}
  {lane2    {u_dispatch.g_lane?2?.*}}
  {lane3    {u_dispatch.g_lane?3?.*}}
  {walker   {u_walker.*}}
  {packer   {u_packer.*}}
  {unpacker {u_unpacker.*}}
  {cache    {u_cache.*}}
  {source   {u_source.*}}
  {target   {u_target.*}}
}

proc spare_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Rectangles, in um, where no cluster may stand
# Each macro with its clearance, for its pin access and halo, and each channel
# that the floorplan keeps from logic by a soft blockage (the two bank
# channels), with its mouths. The tag channel holds logic like the rest of the
# core, so clusters may stand in it away from its macros. A register in a
# channel or its mouth counts as in the channel.
proc spare_keepouts {} {
  global spare_macro_clearance spare_channel_mouth
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  set keepouts {}
  set c $spare_macro_clearance
  foreach m $macros {
    lassign $m x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]]
  }
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set channel [list [spare_um [$box xMin]] [expr {[spare_um [$box yMin]] - $spare_channel_mouth}] \
        [spare_um [$box xMax]] [expr {[spare_um [$box yMax]] + $spare_channel_mouth}]]
      lappend channels $channel
      lappend keepouts $channel
    }
  }
  list $keepouts $channels $macros
}

proc spare_inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Whether a cluster of the given size may stand centred at (x, y)
proc spare_allowed {x y half_w half_h keepouts core} {
  global spare_core_margin
  lassign $core cx0 cy0 cx1 cy1
  set m $spare_core_margin
  if {$x - $half_w < $cx0 + $m || $x + $half_w > $cx1 - $m || $y - $half_h < $cy0 + $m || $y + $half_h > $cy1 - $m} {
    return 0
  }
  foreach rect $keepouts {
    lassign $rect x0 y0 x1 y1
    if {$x + $half_w > $x0 && $x - $half_w < $x1 && $y + $half_h > $y0 && $y - $half_h < $y1} {
      return 0
    }
  }
  return 1
}

# The allowed point nearest (x, y), searched on a 0.5 um lattice out to a radius
# With a gap, the point also keeps that far from the given centres.
proc spare_snap {x y radius half_w half_h keepouts core {gap 0.0} {centres {}}} {
  if {[spare_allowed $x $y $half_w $half_h $keepouts $core] && ($gap == 0.0 || [spare_reach $x $y $centres] >= $gap)} {
    return [list $x $y]
  }
  set best {}
  set best_d 1e9
  set steps [expr {int($radius / 0.5)}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set d [expr {abs($i) * 0.5 + abs($j) * 0.5}]
      if {$d >= $best_d || $d > $radius} {
        continue
      }
      set px [expr {$x + $i * 0.5}]
      set py [expr {$y + $j * 0.5}]
      if {[spare_allowed $px $py $half_w $half_h $keepouts $core] && ($gap == 0.0 || [spare_reach $px $py $centres] >= $gap)} {
        set best [list $px $py]
        set best_d $d
      }
    }
  }
  return $best
}

# Registers of the control units: unit, name, x, y and where they stand
# where: 0 outside the channels, 1 in a channel, 2 over a macro, where global
# placement may leave a cell that legalization then moves.
proc spare_registers {channels macros} {
  global spare_units
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit ""
    foreach entry $spare_units {
      lassign $entry unit_name pattern exclude
      if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name])} {
        set unit $unit_name
        break
      }
    }
    if {$unit eq ""} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([spare_um [$bbox xMin]] + [spare_um [$bbox xMax]]) / 2.0}]
    set y [expr {([spare_um [$bbox yMin]] + [spare_um [$bbox yMax]]) / 2.0}]
    set in_channel 0
    foreach rect $channels {
      if {[spare_inside $x $y $rect]} {
        set in_channel 1
      }
    }
    foreach rect $macros {
      if {[spare_inside $x $y $rect]} {
        set in_channel 2
      }
    }
    lappend registers [list $unit $name $x $y $in_channel]
  }
  return $registers
}

proc spare_reach {x y centres} {
  set best 1e9
  foreach c $centres {
    lassign $c cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

# Choose the cluster centres
# First the regular grid, each point moved to the nearest allowed place within
# half a pitch; then, for each control unit, clusters near the centre of its
# registers until enough stand within reach of it; then, while a control
# unit's register outside the channels is further than the target from every
# cluster, one at the allowed place nearest to the furthest such register.
proc spare_centres {half_w half_h} {
  global spare_pitch spare_target spare_max_clusters spare_units spare_unit_clusters spare_unit_reach spare_unit_gap
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set core [list [spare_um [$core_box xMin]] [spare_um [$core_box yMin]] [spare_um [$core_box xMax]] [spare_um [$core_box yMax]]]
  lassign $core cx0 cy0 cx1 cy1
  lassign [spare_keepouts] keepouts channels macros
  set centres {}

  for {set y [expr {$cy0 + $spare_pitch / 2.0}]} {$y < $cy1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$cx0 + $spare_pitch / 2.0}]} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
      set point [spare_snap $x $y [expr {$spare_pitch / 2.0}] $half_w $half_h $keepouts $core]
      if {$point ne ""} {
        lappend centres [list {*}$point grid]
      }
    }
  }
  set grid_count [llength $centres]

  set registers [spare_registers $channels $macros]
  foreach entry $spare_units {
    set unit [lindex $entry 0]
    set sx 0.0
    set sy 0.0
    set n 0
    foreach r $registers {
      lassign $r r_unit name x y in_channel
      if {$r_unit eq $unit && !$in_channel} {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n == 0} {
      continue
    }
    set ux [expr {$sx / $n}]
    set uy [expr {$sy / $n}]
    while {[llength $centres] < $spare_max_clusters} {
      set near 0
      foreach c $centres {
        if {abs([lindex $c 0] - $ux) + abs([lindex $c 1] - $uy) <= $spare_unit_reach} {
          incr near
        }
      }
      if {$near >= $spare_unit_clusters} {
        break
      }
      set point [spare_snap $ux $uy $spare_unit_reach $half_w $half_h $keepouts $core $spare_unit_gap $centres]
      if {$point eq "" || abs([lindex $point 0] - $ux) + abs([lindex $point 1] - $uy) > $spare_unit_reach} {
        puts [format "spares: %s has %d clusters within %.0f um of its centre, and no place for more" $unit $near $spare_unit_reach]
        break
      }
      lappend centres [list {*}$point unit:$unit]
    }
  }

  set unreachable {}
  set channel_reach [flow_setting FLOW_SPARES_CHANNEL_REACH 0]
  while {[llength $centres] < $spare_max_clusters} {
    set worst ""
    set worst_d 0.0
    foreach r $registers {
      lassign $r unit name x y in_channel
      if {($in_channel && !$channel_reach) || $name in $unreachable} {
        continue
      }
      set d [spare_reach $x $y $centres]
      if {$d > $worst_d} {
        set worst $r
        set worst_d $d
      }
    }
    if {$worst_d <= $spare_target} {
      break
    }

    # Serve a register in a channel or over a macro from the nearest allowed place
    # Such a place can stand up to the reach from it, so a cluster is added only
    # where all of its cells stay within reach; otherwise the register is listed.
    if {$channel_reach && [lindex $worst 4]} {
      lassign $worst unit name x y
      set point [spare_snap $x $y $spare_unit_reach $half_w $half_h $keepouts $core]
      if {$point eq "" || [spare_reach $x $y [list $point]] > $spare_unit_reach - $half_w
          || [spare_reach $x $y [list $point]] >= $worst_d} {
        puts [format "spares: no place within reach of %s at (%.1f, %.1f), in a channel or over a macro, %.1f um from a cluster" \
          $name $x $y $worst_d]
        lappend unreachable $name
      } else {
        lappend centres [list {*}$point channel:$unit]
      }
      continue
    }
    lassign $worst unit name x y
    set point [spare_snap $x $y $spare_pitch $half_w $half_h $keepouts $core]
    if {$point eq "" || [spare_reach $x $y [list $point]] >= $worst_d} {
      puts [format "spares: no place within reach of %s at (%.1f, %.1f), %.1f um from a cluster" $name $x $y $worst_d]
      lappend unreachable $name
      continue
    }
    lappend centres [list {*}$point reach:$unit]
  }
  puts [format "spares: %d clusters, %d on the grid, %d at the control units" [llength $centres] $grid_count \
    [expr {[llength $centres] - $grid_count}]]
  list $centres $channels $macros
}

# Split a cluster's cells into two rows of about equal width
# Each cell is followed by one free site. Returns the rows and the wider width.
proc spare_rows {cells} {
  set db [ord::get_db]
  set site 0.054
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [spare_um [[$db findMaster [lindex $cell 1]] getWidth]] + $site}]
  }
  set rows {{} {}}
  set widths {0.0 0.0}
  set width 0.0
  foreach cell $cells {
    set row [expr {$width < $total / 2.0 ? 0 : 1}]
    set cell_width [expr {[spare_um [[$db findMaster [lindex $cell 1]] getWidth]] + $site}]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + $cell_width}]
    set width [expr {$width + $cell_width}]
  }
  list $rows [expr {max([lindex $widths 0], [lindex $widths 1])}]
}

proc spare_cluster_list {index {extra_flops 0}} {
  global spare_recipe spare_tie_low spare_tie_high
  set tag [format c%02d $index]
  set cells {}
  foreach entry $spare_recipe {
    lassign $entry kind master_name count
    if {$kind eq "flop"} {
      incr count $extra_flops
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list spare_${tag}_${kind}_$i $master_name]
    }
  }
  lappend cells [list spare_${tag}_tielo $spare_tie_low] [list spare_${tag}_tiehi $spare_tie_high]
}

# Fixed cells and earlier clusters, as boxes in um
proc spare_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Place one cluster on legal sites about its centre, fixed
# The two rows nearest the centre are taken, and the cluster slides along them
# in steps of ten sites, then up or down by two rows at a time, until it clears
# the taps and the other clusters and still keeps its clearances. Returns the
# cells and the ring's box in um.
proc spare_place_cluster {index cx cy keepouts core obstacles {extra_flops 0}} {
  global spare_ring_x spare_ring_y
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site 0.054
  set row_height 0.270
  lassign [spare_rows [spare_cluster_list $index $extra_flops]] rows width
  set core_x [spare_um [[$block getCoreArea] xMin]]
  set core_y [spare_um [[$block getCoreArea] yMin]]
  set base_row [expr {int(round(($cy - $core_y) / $row_height)) - 1}]
  set half_w [expr {$width / 2.0 + $spare_ring_x}]
  set half_h [expr {$row_height + $spare_ring_y}]

  set x0 ""
  foreach row_step {0 2 -2 4 -4 6 -6 8 -8} {
    set y0 [expr {$core_y + ($base_row + $row_step) * $row_height}]
    set y1 [expr {$y0 + 2 * $row_height}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set try [expr {$core_x + round(($cx - $width / 2.0 - $core_x) / $site + 10 * $step) * $site}]
      set centre [expr {$try + $width / 2.0}]
      if {![spare_allowed $centre [expr {($y0 + $y1) / 2.0}] $half_w $half_h $keepouts $core]} {
        continue
      }
      if {![spare_overlaps [expr {$try - $spare_ring_x}] [expr {$y0 - $spare_ring_y}] [expr {$try + $width + $spare_ring_x}] \
            [expr {$y1 + $spare_ring_y}] $obstacles]} {
        set x0 $try
        break
      }
    }
    if {$x0 ne ""} {
      break
    }
  }
  if {$x0 eq ""} {
    error "spares: no free sites for cluster $index at ($cx, $cy)"
  }

  # Lay each row out from the left, in the row's own orientation
  set cells {}
  set ends {}
  for {set r 0} {$r < 2} {incr r} {
    set y [expr {$y0 + $r * $row_height}]
    set orient R0
    foreach row [$block getRows] {
      if {abs([spare_um [lindex [$row getOrigin] 1]] - $y) < 0.001} {
        set orient [$row getOrient]
        break
      }
    }
    set x $x0
    foreach cell [lindex $rows $r] {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
      $inst setPlacementStatus FIRM
      lappend cells $inst
      set x [expr {$x + [spare_um [$master getWidth]] + $site}]
    }
    lappend ends [expr {$x - $site}]
  }

  # Keep logic out of the ring and the rows' free ends
  # A hard blockage may not cover a fixed cell, so the ring is four strips and
  # each row's free end a strip of its own.
  set x1 [expr {$x0 + $width + $spare_ring_x}]
  set strips [list \
    [list [expr {$x0 - $spare_ring_x}] [expr {$y0 - $spare_ring_y}] $x1 $y0] \
    [list [expr {$x0 - $spare_ring_x}] $y1 $x1 [expr {$y1 + $spare_ring_y}]] \
    [list [expr {$x0 - $spare_ring_x}] $y0 $x0 $y1]]
  for {set r 0} {$r < 2} {incr r} {
    set y [expr {$y0 + $r * $row_height}]
    lappend strips [list [lindex $ends $r] $y $x1 [expr {$y + $row_height}]]
  }
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    odb::dbBlockage_create $block [expr {int(round($sx0 * $dbu))}] [expr {int(round($sy0 * $dbu))}] \
      [expr {int(round($sx1 * $dbu))}] [expr {int(round($sy1 * $dbu))}]
  }
  set ring [list [expr {$x0 - $spare_ring_x}] [expr {$y0 - $spare_ring_y}] $x1 [expr {$y1 + $spare_ring_y}]]
  list $cells $ring
}

# Create, connect and fix every cluster, then legalize the other cells
# Every input of a gate and each flop's data input hang on the cluster's tie-low
# cell; the tie-high cell is left unloaded, as the constant 1 that a fix may
# need. Gate outputs stay unconnected. Flop k is clocked from the branch of
# the k-th gate of spare_flop_gates and has its scan enable on scan_en; the
# chains take the flops when they are stitched by location. Gates and tie
# cells, and the tie nets, are kept from every repair by dont_touch; the flops
# are left free of it, because the tree builder stops on a dont_touch sink, and
# no repair can size them since every scan flop is barred from repair.
proc spare_insert {clusters_file} {
  global spare_flop_gates spare_ring_x spare_ring_y
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # The footprint of a cluster with its ring, for the keep-outs
  lassign [spare_rows [spare_cluster_list 0]] rows width
  set half_w [expr {$width / 2.0 + $spare_ring_x}]
  set half_h [expr {0.270 + $spare_ring_y}]
  lassign [spare_centres $half_w $half_h] centres channels macros
  set core_box [$block getCoreArea]
  set core [list [spare_um [$core_box xMin]] [spare_um [$core_box yMin]] [spare_um [$core_box xMax]] [spare_um [$core_box yMax]]]
  lassign [spare_keepouts] keepouts

  # The branches' clock nets, before the tree
  set clock_nets {}
  foreach gate $spare_flop_gates {
    set net [[[$block findInst $gate] findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "spares: $gate drives no clock net"
    }
    lappend clock_nets $net
  }

  # Give the always-on branch one flop, in the cluster nearest its registers
  # That flop clocks while the unit idles, so no other cluster takes one. It is
  # the flop after the recipe's, on the clock net after those of spare_flop_gates.
  set free_gate [flow_setting FLOW_SPARES_FREE_GATE 0]
  set free_cluster -1
  if {$free_gate ne "0"} {
    set free_net [[[$block findInst $free_gate] findITerm GCLK] getNet]
    if {$free_net eq "NULL"} {
      error "spares: $free_gate drives no clock net"
    }
    lappend clock_nets $free_net
    set free_registers {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$free_net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set box [$inst getBBox]
        set sx [expr {$sx + ([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}]
        set sy [expr {$sy + ([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]
        lappend free_registers $inst
      }
    }
    if {[llength $free_registers] == 0} {
      error "spares: $free_gate clocks no register"
    }
    set fx [expr {$sx / [llength $free_registers]}]
    set fy [expr {$sy / [llength $free_registers]}]
    set best_d 1e9
    for {set i 0} {$i < [llength $centres]} {incr i} {
      set d [spare_reach $fx $fy [list [lindex $centres $i]]]
      if {$d < $best_d} {
        set free_cluster $i
        set best_d $d
      }
    }
    puts [format "spares: %d registers on the branch of %s, centre (%.1f, %.1f); cluster c%02d, %.1f um away, takes its flop" \
      [llength $free_registers] $free_gate $fx $fy $free_cluster $best_d]
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set obstacles [spare_obstacles]
  set out [open $clusters_file w]
  puts $out "# cluster x_um y_um why (flow/spares.tcl); the cells' places are in the DEF"
  set index 0
  set spares {}
  set centres_xy {}
  foreach centre $centres {
    lassign $centre cx cy why
    set tag [format c%02d $index]
    set extra_flops [expr {$index == $free_cluster}]
    lassign [spare_place_cluster $index $cx $cy $keepouts $core $obstacles $extra_flops] cells ring
    lappend obstacles $ring
    lassign $ring rx0 ry0 rx1 ry1
    lappend centres_xy [list [expr {($rx0 + $rx1) / 2.0}] [expr {($ry0 + $ry1) / 2.0}]]
    set tie_net [odb::dbNet_create $block spare_${tag}_low]
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $tie_net
      } elseif {[string match SDFH* $master_name]} {
        set branch [lindex [split [$inst getName] _] end]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [lindex $clock_nets $branch]
      } elseif {![string match TIEHI* $master_name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
      lappend spares $inst
    }
    $tie_net setDoNotTouch 1
    puts $out [format "%s %.2f %.2f %s" $tag [expr {($rx0 + $rx1) / 2.0}] [expr {($ry0 + $ry1) / 2.0}] $why]
    incr index
  }
  close $out
  global_connect

  # Legalize the other cells round the fixed clusters and their rings
  # With FLOW_SPARES_CHANNEL_CLEAR the bank channels' soft blockages are hard
  # while the cells are legalized, so that no register is left in a channel
  # out of a spare's reach; they are soft again for the repairs and hold buffers.
  set channel_clear [flow_setting FLOW_SPARES_CHANNEL_CLEAR 0]
  set soft_boxes {}
  if {$channel_clear} {
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
      }
    }
    set hard_blockages {}
    foreach box $soft_boxes {
      lappend hard_blockages [odb::dbBlockage_create $block {*}$box]
    }
  }
  detailed_placement
  if {$channel_clear} {
    foreach blockage $hard_blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach box $soft_boxes {
      [odb::dbBlockage_create $block {*}$box] setSoft
    }
    puts "spares: [llength $soft_boxes] bank channels kept clear while the cells were legalized"
  }

  # Measure the reach on the legalized registers
  set channel_registers 0
  set worst 0.0
  foreach r [spare_registers $channels $macros] {
    lassign $r unit name x y in_channel
    if {$in_channel} {
      incr channel_registers
    } else {
      set worst [expr {max($worst, [spare_reach $x $y $centres_xy])}]
    }
  }
  puts [format "spares: %d cells in %d clusters; worst reach %.1f um outside the channels, %d registers in channels" \
    [llength $spares] [llength $centres] $worst $channel_registers]

  # Report the reach in the channels, to the cluster centres
  if {[flow_setting FLOW_SPARES_CHANNEL_REACH 0]} {
    global spare_unit_reach
    set worst_channel 0.0
    set beyond 0
    foreach r [spare_registers $channels $macros] {
      lassign $r unit name x y in_channel
      if {$in_channel} {
        set d [spare_reach $x $y $centres_xy]
        set worst_channel [expr {max($worst_channel, $d)}]
        if {$d > $spare_unit_reach} {
          incr beyond
        }
      }
    }
    puts [format "spares: reach in the channels at most %.1f um, %d registers beyond %.0f um" \
      $worst_channel $beyond $spare_unit_reach]
  }

  # Report the always-on flop's reach on the legalized registers
  if {$free_cluster >= 0} {
    set flop_name [format spare_c%02d_flop_%d $free_cluster [llength $spare_flop_gates]]
    set box [[$block findInst $flop_name] getBBox]
    set flop_xy [list [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}] \
      [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]]
    set worst_free 0.0
    foreach inst $free_registers {
      set box [$inst getBBox]
      set x [expr {([spare_um [$box xMin]] + [spare_um [$box xMax]]) / 2.0}]
      set y [expr {([spare_um [$box yMin]] + [spare_um [$box yMax]]) / 2.0}]
      set worst_free [expr {max($worst_free, [spare_reach $x $y [list $flop_xy]])}]
    }
    puts [format "spares: %s on the branch of %s, at most %.1f um from its %d registers" \
      $flop_name $free_gate $worst_free [llength $free_registers]]
  }
  return $spares
}
