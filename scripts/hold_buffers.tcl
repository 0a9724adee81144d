# Hold buffer census

# Read the options
# A limit that is set but is not a plain count fails the census at once, to
# avoid passing a layout on a mistyped limit.
proc limit_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return ""
  }
  if {![string is digit -strict $::env($name)]} {
    puts "hold: FAIL $name is not a buffer count: $::env($name)"
    exit 1
  }
  return $::env($name)
}

set limit_total [limit_setting HOLD_LIMIT_TOTAL]
set limit_scan [limit_setting HOLD_LIMIT_SCAN]
set limit_sram [limit_setting HOLD_LIMIT_SRAM]
set show_pairs [expr {[info exists ::env(HOLD_PAIRS)] && $::env(HOLD_PAIRS) eq "1"}]
if {![info exists ::env(HOLD_DEF)] || ![file readable $::env(HOLD_DEF)]} {
  puts "hold: FAIL no readable DEF in HOLD_DEF"
  exit 1
}

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $::env(HOLD_DEF)} message]} {
  puts "hold: FAIL cannot read $::env(HOLD_DEF): $message"
  exit 1
}
set block [ord::get_db_block]

# Follow each chain of hold buffers
# A chain starts where a hold buffer's input is driven by anything else, and
# is sorted by where it starts and what it feeds: a port input, a scan hop
# (a flop output into a scan input), an SRAM input, or another internal path.
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none {}]
}

# Count the buffers of each chain and the sinks at its end
proc chain_sinks {net count_var} {
  upvar $count_var count
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      incr count
      lappend sinks {*}[chain_sinks [output_net $inst] count]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Trace an input port through its input buffer
proc port_behind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match input* [$inst getName]] && [regexp {^(BUF|HB)} $master]} {
    lassign [net_source [input_net $inst]] kind source
    if {$kind eq "port"} {
      return $source
    }
  }
  return ""
}

# Find the head of a clock branch
# The walk goes back from a clock pin through the tree's buffers and inverters
# and stops at the first other cell (a clock gate or the clock mux) or a port.
set branch_heads [dict create]
proc clock_branch {inst} {
  global branch_heads
  set name [$inst getName]
  if {[dict exists $branch_heads $name]} {
    return [dict get $branch_heads $name]
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set head "(unclocked)"
    set net NULL
  } else {
    set head (unknown)
    set net [$iterm getNet]
  }
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      set head "port:$source"
      break
    } elseif {$kind ne "inst"} {
      break
    } elseif {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      set head [$source getName]
      break
    }
    set net [input_net $source]
  }
  dict set branch_heads $name $head
  return $head
}

# Tell register gates from the unit gates
# Synthesis names its register gates clockgate$_N, while the RTL's own gates
# and the clock mux keep their instance names.
proc is_register_gate {block head} {
  set inst [$block findInst $head]
  if {$inst eq "NULL" || ![string match clockgate* $head]} {
    return 0
  }
  string match ICG* [[$inst getMaster] getName]
}

# Find the unit branch above a register gate
proc unit_branch {block head} {
  for {set depth 0} {[is_register_gate $block $head] && $depth < 100} {incr depth} {
    set head [clock_branch [$block findInst $head]]
  }
  return $head
}

# Sort a hop by the gates at its two ends
proc hop_kind {block launch capture} {
  if {"(unclocked)" in [list $launch $capture]} {
    return "driver not a flop"
  } elseif {"(unknown)" in [list $launch $capture]} {
    return "branch not found"
  }
  set launch_gated [is_register_gate $block $launch]
  set capture_gated [is_register_gate $block $capture]
  if {$launch_gated && $capture_gated} {
    return [expr {$launch eq $capture ? "same register gate" : "two different register gates"}]
  } elseif {!$launch_gated && !$capture_gated} {
    return [expr {$launch eq $capture ? "same unit gate" : "different unit branches"}]
  } elseif {$launch_gated} {
    if {[unit_branch $block $launch] eq $capture} {
      return "register gate -> own unit branch"
    }
    return "register gate -> other unit branch"
  }
  if {[unit_branch $block $capture] eq $launch} {
    return "unit branch -> register gate"
  }
  return "unit branch -> other unit's register gate"
}

# Sort the chains
# A chain that cannot be followed leaves every class undetermined.
set classes [dict create]
set scan_chains {}
set total 0
set census_error [catch {
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
      continue
    }
    incr total
    set net [input_net $inst]
    lassign [net_source $net] kind source
    if {$kind eq "inst" && [is_hold $source]} {
      continue
    }
    set count 1
    set sinks [chain_sinks [output_net $inst] count]
    set class internal
    if {$kind eq "port"} {
      set class "port input"
    } elseif {$kind eq "inst" && [port_behind $source] ne ""} {
      set class "port input"
    } else {
      set scan 0
      set sram 0
      foreach sink $sinks {
        set pin [[$sink getMTerm] getName]
        if {$pin eq "SI"} {
          set scan 1
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
          set sram 1
        }
      }
      if {$scan} {
        set class "scan hop"
        lappend scan_chains [list [expr {$kind eq "inst" ? $source : "NULL"}] $sinks $count]
      } elseif {$sram} {
        set class "SRAM input"
      }
    }
    dict incr classes $class $count
  }
} census_message]

# Report the classes
set counted 0
set failed $census_error
if {$census_error} {
  puts "hold: FAIL census stopped: $census_message"
} else {
  foreach class {"port input" "scan hop" "SRAM input" internal} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    incr counted $count
    puts [format "hold: %-11s %5d buffers" $class $count]
  }
  puts "hold: total       [format %5d $total] buffers ($counted in chains)"
  if {$counted != $total} {
    puts "hold: FAIL $total hold buffers but $counted found in chains"
    set failed 1
  }
}

# Pair each scan hop's launching and capturing branches
# A chain that reaches more than one scan input counts as a hop to each, and
# its buffers go to the first.
if {$show_pairs && !$census_error} {
  set pairs [dict create]
  set kinds [dict create]
  foreach chain $scan_chains {
    lassign $chain launch_inst sinks count
    set launch [expr {$launch_inst eq "NULL" ? "(unclocked)" : [clock_branch $launch_inst]}]
    foreach sink $sinks {
      if {[[$sink getMTerm] getName] ne "SI"} {
        continue
      }
      set capture [clock_branch [$sink getInst]]
      set kind [hop_kind $block $launch $capture]
      foreach {table key} [list pairs [list $launch $capture] kinds $kind] {
        if {![dict exists [set $table] $key]} {
          dict set $table $key {0 0}
        }
        lassign [dict get [set $table] $key] buffers hops
        dict set $table $key [list [expr {$buffers + $count}] [incr hops]]
      }
      set count 0
    }
  }

  # Print the pairs, most buffers first
  set rows {}
  dict for {pair tally} $pairs {
    lappend rows [concat $tally $pair]
  }
  foreach row [lsort -integer -decreasing -index 0 [lsort -dictionary -index 2 [lsort -dictionary -index 3 $rows]]] {
    lassign $row buffers hops launch capture
    puts [format "hold: hop %-26s -> %-26s %5d buffers in %4d hops" $launch $capture $buffers $hops]
  }

  # Print the kinds of hop
  set kind_order {"same register gate" "same unit gate" "register gate -> own unit branch" \
    "unit branch -> register gate" "two different register gates" "different unit branches"}
  foreach kind [dict keys $kinds] {
    if {$kind ni $kind_order} {
      lappend kind_order $kind
    }
  }
  foreach kind $kind_order {
    lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0}}] buffers hops
    puts [format "hold: kind %-41s %5d buffers in %4d hops" $kind $buffers $hops]
  }
}

# Hold the counts to their limits
# The scan hops' count is only known when every buffer lies in a chain.
if {$limit_total ne ""} {
  if {$census_error} {
    puts "hold: FAIL total undetermined"
    set failed 1
  } elseif {$total > $limit_total} {
    puts "hold: FAIL total $total over the limit $limit_total"
    set failed 1
  } else {
    puts "hold: PASS total $total within the limit $limit_total"
  }
}
if {$limit_scan ne ""} {
  set scan_count [expr {[dict exists $classes "scan hop"] ? [dict get $classes "scan hop"] : 0}]
  if {$census_error || $counted != $total} {
    puts "hold: FAIL scan hops undetermined"
    set failed 1
  } elseif {$scan_count > $limit_scan} {
    puts "hold: FAIL scan hops $scan_count over the limit $limit_scan"
    set failed 1
  } else {
    puts "hold: PASS scan hops $scan_count within the limit $limit_scan"
  }
}
if {$limit_sram ne ""} {
  set sram_count [expr {[dict exists $classes "SRAM input"] ? [dict get $classes "SRAM input"] : 0}]
  if {$census_error || $counted != $total} {
    puts "hold: FAIL SRAM inputs undetermined"
    set failed 1
  } elseif {$sram_count > $limit_sram} {
    puts "hold: FAIL SRAM inputs $sram_count over the limit $limit_sram"
    set failed 1
  } else {
    puts "hold: PASS SRAM inputs $sram_count within the limit $limit_sram"
  }
}
if {$failed} {
  exit 1
}
