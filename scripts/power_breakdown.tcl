# Standard-cell power by group

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(BREAKDOWN_DEF)
set parasitics $::env(BREAKDOWN_PARASITICS)
set activity $::env(BREAKDOWN_SAIF)
set activity_scope $::env(BREAKDOWN_SCOPE)
set window $::env(BREAKDOWN_WINDOW)
set result_file $::env(BREAKDOWN_RESULT)
set least_annotated 95.0

# Read technology, cells and macros at the slow corner
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
if {[info exists ::env(FLOW_MACROS)]} {
  set macro_masters $::env(FLOW_MACROS)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_VT_nldm_211120.lib.gz INVBUF_VT_nldm_220122.lib.gz OA_VT_nldm_211120.lib.gz
                 SIMPLE_VT_nldm_211120.lib.gz SEQ_VT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list _VT_ _${vt}_SS_] $group]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

puts "breakdown: reading $layout_def"
read_def $layout_def
if {[info exists ::env(FLOW_FUNC_SDC)]} {
  read_sdc $::env(FLOW_FUNC_SDC)
} else {
  read_sdc constraints/func.sdc
}
set_propagated_clock [all_clocks]

# Take the extracted wires, or the placement's estimate before routing
if {$parasitics eq "placement"} {
  puts "breakdown: wires estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  puts "breakdown: reading $parasitics"
  read_spef $parasitics
} else {
  puts "breakdown: FAIL, no parasitics at $parasitics"
  exit 1
}

# Require activity on nearly every pin
if {![file exists $activity]} {
  puts "breakdown: FAIL, no activity file $activity"
  exit 1
}
puts "breakdown: $window window from $activity"
read_saif -scope $activity_scope $activity
sta::with_output_to_variable annotation {
  report_activity_annotation
}
# A report without a line for the activity file counts none of its pins
if {![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  puts "breakdown: FAIL, no annotation report"
  exit 1
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set share [expr {100.0 * $annotated / ($annotated + $missing)}]
puts [format "breakdown: %d of %d pins have activity (%.1f%%)" $annotated [expr {$annotated + $missing}] $share]
if {$share < $least_annotated} {
  puts "breakdown: FAIL, fewer than $least_annotated% of the pins have activity"
  exit 1
}

set block [ord::get_db_block]

# Sort the cells into groups
# Hold buffers are named by the place of their chain: behind a port input, on
# a scan hop, into an SRAM, or inside the logic.
proc is_register {master} {
  regexp {^(DFF|SDF)} $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc hold_place {inst} {
  global hold_place_of
  set name [$inst getName]
  if {[info exists hold_place_of($name)]} {
    return $hold_place_of($name)
  }

  # Walk back to the chain's start
  set start $inst
  while {1} {
    set driver [net_driver [lindex [input_nets $start] 0]]
    if {$driver eq "" || $driver eq "port" || ![string match hold* [$driver getName]]} {
      break
    }
    set start $driver
  }
  if {$driver eq "port"} {
    set place "port input"
  } elseif {$driver ne "" && [string match input* [$driver getName]]
            && [net_driver [lindex [input_nets $driver] 0]] eq "port"} {
    set place "port input"
  } else {
    # Walk forward to the chain's sinks
    set place logic
    set nets [list [output_net $start]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match hold* [$sink getName]]} {
          lappend nets [output_net $sink]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          set place "scan hop"
        } elseif {[[$sink getMaster] isBlock] && $place eq "logic"} {
          set place SRAM
        }
      }
    }
  }
  set hold_place_of($name) $place
  return $place
}

set group_of [dict create]
set unit_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set group macro
  } elseif {[regexp {^TAPCELL} $master]} {
    set group taps
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set group "fill and decap"
  } elseif {[string match spare_* $name]} {
    set group spares
  } elseif {[regexp {^u_(root|free|compress|expand)_gate[.]} $name]} {
    set group "clock: gates"
  } elseif {[regexp {^ICG} $master]} {
    set group "clock: register gates"
  } elseif {[regexp {^u_clock_mux[.]} $name]} {
    set group "clock: mux"
  } elseif {[regexp {^(clkbuf_|macro_clock_buffer_)} $name]} {
    set group "clock: buffers"
  } elseif {[is_register $master]} {
    set group registers
  } elseif {[string match hold* $name]} {
    set group "hold buffers: [hold_place $inst]"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set group "port buffers"
  } elseif {[string match scan_en_* $name]} {
    set group "scan enable tree"
  } elseif {[regexp {^TIE} $master]} {
    set group ties
  } else {
    set group logic
  }
  dict set group_of $name $group
  if {[regexp {^(u_[a-z0-9]+)[.]} $name -> unit] && $group in {registers macro}} {
    dict set unit_of $name $unit
  }
}

# Give each logic cell the unit of the nearest register or SRAM that it feeds
# Cells that feed only output ports take the unit of the nearest register behind them.
set frontier {}
foreach {name unit} $unit_of {
  lappend frontier $name
}
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set unit [dict get $unit_of $name]
    foreach net [input_nets [$block findInst $name]] {
      set driver [net_driver $net]
      if {$driver eq "" || $driver eq "port"} {
        continue
      }
      set driver_name [$driver getName]
      if {[dict exists $unit_of $driver_name]} {
        continue
      }
      if {[dict get $group_of $driver_name] ni {logic "port buffers"} && ![string match "hold buffers*" [dict get $group_of $driver_name]]} {
        continue
      }
      dict set unit_of $driver_name $unit
      lappend next $driver_name
    }
  }
  set frontier $next
}
set frontier {}
foreach {name group} $group_of {
  if {$group eq "registers" && [dict exists $unit_of $name]} {
    lappend frontier $name
  }
}
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set unit [dict get $unit_of $name]
    set net [output_net [$block findInst $name]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink_name [[$iterm getInst] getName]
      if {[dict exists $unit_of $sink_name]} {
        continue
      }
      if {[dict get $group_of $sink_name] ni {logic "port buffers"} && ![string match "hold buffers*" [dict get $group_of $sink_name]]} {
        continue
      }
      dict set unit_of $sink_name $unit
      lappend next $sink_name
    }
  }
  set frontier $next
}

# Find the register pins that carry data
set data_pins {}
foreach inst [$block getInsts] {
  if {[dict get $group_of [$inst getName]] ne "registers"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend data_pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Sum each instance's power
# Switching power is the load of the cell's output net, wire and pins. Each
# clock cell's switching power is split into its wire's share and its pins'.
set scene [sta::cmd_scene]
set out [open $result_file w]
puts $out "# window\tinstance\tmaster\tgroup\tunit\tvt\tinternal_mw\tswitching_mw\tleakage_mw\twire_share"
set sums [dict create count 0 total 0.0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [dict get $group_of $name]
  if {$group in {macro "fill and decap"}} {
    continue
  }
  set master [[$inst getMaster] getName]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "-"}]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    puts "breakdown: FAIL, timing has no instance $name"
    exit 1
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage
  set wire_share 0.0
  if {[string match "clock:*" $group]} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      set sta_net [sta::find_net [$net getName]]
      set total_cap [$sta_net capacitance $scene max]
      if {$total_cap > 0} {
        set wire_share [expr {[$sta_net wire_capacitance $scene max] / $total_cap}]
      }
    }
  }
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.3f" $window $name $master $group $unit $vt \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $wire_share]
  dict incr sums count
  dict set sums total [expr {[dict get $sums total] + ($internal + $switching + $leakage) * 1e3}]
}

set groups [sta::design_power $scene]
set cells [expr {([lindex $groups 3] - [lindex $groups 19]) * 1e3}]

# Split the registers' internal power into clock and data
# With every data pin of the registers still, what remains is the clock pins' share.
set_power_activity -pins $data_pins -activity 0 -duty 0.5
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $group_of $name] ne "registers"} {
    continue
  }
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal
  puts $out [format "%s\t%s\t-\tregister clock pins\t-\t-\t%.6f\t0\t0\t0" $window $name [expr {$internal * 1e3}]]
}
close $out

puts [format "breakdown: %s window, %d cells, %.3f mW by instance, %.3f mW in the design's total" \
  $window [dict get $sums count] [dict get $sums total] $cells]
if {abs([dict get $sums total] - $cells) > 0.01 * $cells} {
  puts "breakdown: FAIL, the instances do not add up to the design's total"
  exit 1
}
puts "breakdown: wrote $result_file"
