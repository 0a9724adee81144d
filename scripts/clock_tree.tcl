# Clock tree report

source flow/setup.tcl
set stage $::env(TREE_STAGE)
load_stage $stage
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Find the gate or buffer chain above each sink
# A sink belongs to the branch of the nearest clock gate above it; levels count
# the buffers between that gate and the sink.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc branch_of {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return [list port $levels]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [string map {\\ {}} [$inst getName]] $levels]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list [string map {\\ {}} [$inst getName]] $levels]
    }
    incr levels
    set net [[$inst findITerm A] getNet]
  }
  return [list none $levels]
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Collect clock arrivals at every sink
foreach corner {SS FF} {
  set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
  dict set arrivals $corner {}
}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind ""
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
    set kind register
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sinks [list $kind $iterm]
    }
  }
}

# Summarize by branch and kind at each corner
proc stats {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $count}]
}

foreach corner {SS FF} {
  set groups {}
  set registers {}
  set all {}
  foreach sink $sinks {
    lassign $sink kind iterm
    set pin [sta_pin $iterm]
    set arrival [expr {$corner eq "SS" ? [get_property $pin arrival_max_rise] : [get_property $pin arrival_min_rise]}]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lassign [branch_of $iterm] branch levels
    dict lappend groups "$kind $branch" $arrival
    dict lappend depth "$kind $branch" $levels
    if {$kind eq "register"} {
      lappend registers $arrival
    }
    lappend all $arrival
  }
  lassign [stats $registers] count low high mean
  puts [format "tree: %s registers %d, arrival %.1f to %.1f ps, mean %.1f, skew among registers %.1f ps" \
    $corner $count $low $high $mean [expr {$high - $low}]]
  lassign [stats $all] count low high mean
  puts [format "tree: %s all sinks %d, arrival %.1f to %.1f ps, spread %.1f ps" $corner $count $low $high [expr {$high - $low}]]
  foreach key [lsort [dict keys $groups]] {
    lassign [stats [dict get $groups $key]] count low high mean
    lassign [stats [dict get $depth $key]] - level_low level_high
    puts [format "tree: %s   %-40s %5d sinks  %6.1f to %6.1f ps, mean %6.1f, %d to %d buffers below" \
      $corner $key $count $low $high $mean $level_low $level_high]
  }
}

# Trace the path from the clock port to each gate
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend chain "[string map {\\ {}} [$driver getName]] ([[$driver getMaster] getName], fanout [expr {[llength [$net getITerms]] - 1}])"
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm A1]
    }
    if {$input eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set gclk [[$inst findITerm GCLK] getNet]
  puts "tree: gate [string map {\\ {}} [$inst getName]] drives [expr {[llength [$gclk getITerms]] - 1}] pins; above it: [join $chain { <- }]"
}
report_clock_skew -clock clk
