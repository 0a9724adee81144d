# Hold buffer census

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HOLD_DEF)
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

set classes [dict create]
set total 0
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
    } elseif {$sram} {
      set class "SRAM input"
    }
  }
  dict incr classes $class $count
}

set counted 0
foreach class {"port input" "scan hop" "SRAM input" internal} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  incr counted $count
  puts [format "hold: %-11s %5d buffers" $class $count]
}
puts "hold: total       [format %5d $total] buffers ($counted in chains)"
if {$counted != $total} {
  puts "hold: FAIL $total hold buffers but $counted found in chains"
  exit 1
}
