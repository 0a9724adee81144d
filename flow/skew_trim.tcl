# Clock leaf trim

# Register arrivals at SS and FF, by the cell that drives each flop's clock
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Size a clock cell, which the tree left dont_touch
proc resize_clock_cell {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# The skew at SS (late arrivals) or at FF (early arrivals)
proc register_skew {leaves {corner 0}} {
  set low 1e9
  set high -1e9
  dict for {leaf arrivals} $leaves {
    foreach pair $arrivals {
      set arrival [lindex $pair $corner]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  expr {$high - $low}
}

# The leaf in front of the earliest or the latest flop
proc extreme_leaf {leaves side} {
  set best ""
  set best_value [expr {$side < 0 ? 1e9 : -1e9}]
  dict for {leaf arrivals} $leaves {
    foreach pair $arrivals {
      set arrival [lindex $pair 0]
      if {($side < 0 && $arrival < $best_value) || ($side > 0 && $arrival > $best_value)} {
        set best $leaf
        set best_value $arrival
      }
    }
  }
  return $best
}

# The next step of a cell on its ladder, or nothing
proc next_size {ladders master step} {
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index + $step >= 0 && $index + $step < [llength $ladder]} {
      return [lindex $ladder [expr {$index + $step}]]
    }
  }
  return ""
}

# Size the clock leaves towards the mean register arrival
# Each step takes the clock buffer or register gate in front of the earliest
# flops one step slower, or that in front of the latest one step faster, the
# step being the next threshold flavour or size, and keeps it where the skew
# among flops at SS does not grow and its sum with the skew at FF does not
# either. Each leaf is tried once on each side. A leaf that can take no step
# passes it to the cell above it, where that drives it alone. The RTL's clock
# gates keep their size. Timing must be set up on the placed or routed wires.
proc trim_clock_leaves {} {
  set block [ord::get_db_block]

  # A step is the next threshold flavour or size, slowest first
  set ladders {}
  foreach {kind sizes} {BUF {x2 x3 x4 x6f x8 x10 x12f x16f x24} ICG {x2 x3 x4 x5}} {
    set ladder {}
    foreach size $sizes {
      foreach flavour {R L} {
        lappend ladder ${kind}${size}_ASAP7_75t_$flavour
      }
    }
    lappend ladders $ladder
  }

  # Slow the earliest leaf or speed the latest, one cell a step, while the
  # skew does not grow; each leaf is tried once on each side
  set leaves [leaf_arrivals]
  set skew [register_skew $leaves]
  set fast_skew [register_skew $leaves 1]
  puts [format "trim: register clock skew %.1f ps at SS and %.1f ps at FF before the trim" $skew $fast_skew]
  set sized {}
  set tried {}
  for {set step 1} {$step <= 40} {incr step} {
    set kept 0
    foreach side {-1 1} {
      set leaf [extreme_leaf $leaves $side]
      set inst [$block findInst $leaf]
      if {$inst eq "NULL" || [list $leaf $side] in $tried || [string match *_gate.u_gate $leaf]} {
        continue
      }

      # Size the leaf, or else the nearest cell above it that drives it alone
      set bigger ""
      while {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        set bigger [next_size $ladders $master $side]
        if {$bigger ne ""} {
          break
        }
        set above NULL
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set driver [net_driver $net]
            if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
              set above [$driver getInst]
            }
          }
        }
        set inst $above
      }
      if {$bigger eq ""} {
        lappend tried [list $leaf $side]
        continue
      }
      resize_clock_cell $inst $bigger
      set trial [leaf_arrivals]
      set trial_skew [register_skew $trial]
      set trial_fast_skew [register_skew $trial 1]
      lappend tried [list $leaf $side]
      puts [format "trim: %s %s to %s for the %s registers of %s: skew %.1f ps at SS, %.1f ps at FF" [$inst getName] \
        $master $bigger [expr {$side < 0 ? "earliest" : "latest"}] $leaf $trial_skew $trial_fast_skew]
      if {$trial_skew <= $skew + 0.01 && $trial_skew + $trial_fast_skew <= $skew + $fast_skew + 0.01} {
        lappend sized "[$inst getName] $bigger"
        set leaves $trial
        set skew $trial_skew
        set fast_skew $trial_fast_skew
        set kept 1
        break
      }
      resize_clock_cell $inst $master
      lappend tried [list $leaf $side]
    }
    if {!$kept} {
      break
    }
  }
  puts [format "trim: register clock skew %.1f ps at SS and %.1f ps at FF after %d clock cells were sized: %s" $skew $fast_skew \
    [llength $sized] [join $sized ", "]]
}
