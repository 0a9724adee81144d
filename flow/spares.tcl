# Spare cells for metal-only fixes (release 1.3)
#
# The plan's section "Spare cells" gives the reasons for each choice here. The
# spares are created after global placement, in clusters that each hold the
# same cells, on a regular pitch over the standard-cell area and denser where
# the control units' registers stand, never in the bank channels. They
# are legalized once and then fixed, so that no later step moves them.

# The cells of one cluster: kind, master and count
# RVT, as most of the block's logic; a swap of threshold flavour would change
# an implant layer, so a metal-only fix takes the spare as it stands.
set spare_recipe {
  {flop  SDFHx1_ASAP7_75t_R  2}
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
  {xor2  XOR2x1_ASAP7_75t_R  1}
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Where clusters stand, in um
# pitch: the regular grid; a point of the grid is at most pitch/2 + pitch/2
# from the nearest cluster, under the plan's reach of 30 um.
# target: the reach to which clusters are added at the control units.
# macro_clearance: kept from every macro edge, for the macros' pin access and
# the halo. channel_mouth: kept past each end of a bank channel, where its wires
# fan out. core_margin: kept from the core's edge, where the port buffers stand.
set spare_pitch 25.0
set spare_target 25.0
set spare_macro_clearance 3.0
set spare_channel_mouth 5.0
set spare_core_margin 3.0
set spare_max_clusters 60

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
proc spare_snap {x y radius half_w half_h keepouts core} {
  if {[spare_allowed $x $y $half_w $half_h $keepouts $core]} {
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
      if {[spare_allowed $px $py $half_w $half_h $keepouts $core]} {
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
# half a pitch; then one cluster at the centre of each control unit's
# registers; then, while a control unit's register outside the channels is
# further than the target from every cluster, one at the allowed place nearest
# to the furthest such register.
proc spare_centres {half_w half_h} {
  global spare_pitch spare_target spare_max_clusters spare_units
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
    set point [spare_snap [expr {$sx / $n}] [expr {$sy / $n}] $spare_pitch $half_w $half_h $keepouts $core]
    if {$point ne "" && [spare_reach {*}$point $centres] > $spare_pitch / 2.0} {
      lappend centres [list {*}$point unit:$unit]
    }
  }

  set unreachable {}
  while {[llength $centres] < $spare_max_clusters} {
    set worst ""
    set worst_d 0.0
    foreach r $registers {
      lassign $r unit name x y in_channel
      if {$in_channel || $name in $unreachable} {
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

# Create one cluster's cells in two rows about its centre
proc spare_cluster_cells {index cx cy} {
  global spare_recipe spare_tie_low spare_tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tag [format c%02d $index]
  set cells {}
  foreach entry $spare_recipe {
    lassign $entry kind master_name count
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list spare_${tag}_${kind}_$i $master_name]
    }
  }
  lappend cells [list spare_${tag}_tielo $spare_tie_low] [list spare_${tag}_tiehi $spare_tie_high]

  # Split the cells into two rows of about equal width, one site apart
  set site 0.054
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [spare_um [[$db findMaster [lindex $cell 1]] getWidth]] + $site}]
  }
  set rows {{} {}}
  set width 0.0
  foreach cell $cells {
    set row [expr {$width < $total / 2.0 ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
    set width [expr {$width + [spare_um [[$db findMaster [lindex $cell 1]] getWidth]] + $site}]
  }

  # Lay each row out from the left, on the placement rows nearest the centre
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height 0.270
  set core_y [spare_um [[$block getCoreArea] yMin]]
  set base_row [expr {int(floor(($cy - $core_y) / $row_height))}]
  set created {}
  for {set r 0} {$r < 2} {incr r} {
    set row_cells [lindex $rows $r]
    set row_width 0.0
    foreach cell $row_cells {
      set row_width [expr {$row_width + [spare_um [[$db findMaster [lindex $cell 1]] getWidth]] + $site}]
    }
    set x [expr {$cx - $row_width / 2.0}]
    set y [expr {$core_y + ($base_row + $r) * $row_height}]
    foreach cell $row_cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      set xs [expr {int(round($x / $site)) * int(round($site * $dbu))}]
      $inst setLocation $xs [expr {int(round($y * $dbu))}]
      $inst setPlacementStatus PLACED
      lappend created $inst
      set x [expr {$x + [spare_um [$master getWidth]] + $site}]
    }
  }
  return $created
}

# The clock net of the nearest functional register, off the always-on branch
# Before the tree, a register's clock net is its clock gate's output.
proc spare_clock_net {x y} {
  set best NULL
  set best_d 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver_free 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match u_free_gate* [[$iterm getInst] getName]]} {
        set driver_free 1
      }
    }
    if {$driver_free} {
      continue
    }
    set bbox [$inst getBBox]
    set d [expr {abs([spare_um [$bbox xMin]] - $x) + abs([spare_um [$bbox yMin]] - $y)}]
    if {$d < $best_d} {
      set best $net
      set best_d $d
    }
  }
  return $best
}

# Create, connect and legalize every cluster, then fix the spares
# Every input of a gate and each flop's data input hang on the cluster's tie-low
# cell; the tie-high cell is left unloaded, as the constant 1 that a fix may
# need. Gate outputs stay unconnected. Each flop is clocked from the branch of
# its nearest register and has its scan enable on scan_en; the chains take it
# when they are stitched by location. Gates and tie cells, and the tie nets,
# are kept from every repair by dont_touch; the flops are left free of it,
# because the tree builder stops on a dont_touch sink.
proc spare_insert {clusters_file} {
  global spare_recipe
  set block [ord::get_db_block]
  set db [ord::get_db]

  # The footprint of a cluster, for the keep-outs
  set total 0.0
  foreach entry $spare_recipe {
    lassign $entry kind master_name count
    set total [expr {$total + $count * ([spare_um [[$db findMaster $master_name] getWidth]] + 0.054)}]
  }
  set half_w [expr {($total / 2.0 + 1.0) / 2.0}]
  set half_h 0.54

  lassign [spare_centres $half_w $half_h] centres channels macros
  set scan_enable [[$block findBTerm scan_en] getNet]
  set out [open $clusters_file w]
  puts $out "# cluster x_um y_um why clock_net (flow/spares.tcl); the placed positions are in the DEF"
  set index 0
  set spares {}
  foreach centre $centres {
    lassign $centre cx cy why
    set tag [format c%02d $index]
    set cells [spare_cluster_cells $index $cx $cy]
    set tie_net [odb::dbNet_create $block spare_${tag}_low]
    set clock_net [spare_clock_net $cx $cy]
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $tie_net
      } elseif {[string match SDFH* $master_name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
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
    puts $out [format "%s %.2f %.2f %s %s" $tag $cx $cy $why [$clock_net getName]]
    incr index
  }
  close $out
  global_connect

  # Legalize every cell with the spares among them, then fix the spares
  detailed_placement
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }

  # Measure the reach on the legalized registers
  set channel_registers 0
  set worst 0.0
  set centres_xy {}
  foreach c $centres {
    lappend centres_xy [lrange $c 0 1]
  }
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
  return $spares
}
