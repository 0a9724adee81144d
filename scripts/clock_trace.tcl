# Clock path trace, stage by stage
#
# Walks the clock path from the clock port to each named register and gives
# each stage's delay at SS (late arrivals) and FF (early arrivals), first with
# the derates of the functional constraints and then without them, so that
# the derates' share shows. Each stage is put into a part of the tree: the
# input buffer, the clock mux, the root gate, a unit gate, trunk buffers, a
# register gate, leaf buffers, or the wire into the stage.
#
# TRACE_STAGE    stage database to load (final)
# TRACE_SPEF_SS, TRACE_SPEF_FF  parasitics of each corner
# TRACE_SINKS    register instance names; a name may be "gated" (the first
#                register behind a register gate) or "free" (the first behind
#                the always-on gate)

source flow/setup.tcl
load_stage [flow_setting TRACE_STAGE final]
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(TRACE_SPEF_SS)
read_spef -corner FF $::env(TRACE_SPEF_FF)
set block [ord::get_db_block]

proc clean {name} {
  string map {\\ {}} $name
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {iterm corner} {
  set pin [sta_pin $iterm]
  set value [get_property $pin [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# The input of a clock path cell that the clock comes through: a gate's CLK,
# a buffer's A, and of the clock mux the input that buffers lead back to the
# clock port
proc reaches_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [$inst findITerm A]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] clk]} {
      return $iterm
    }
  }
  return NULL
}

# Part of the tree that a clock path cell belongs to
proc part_of {inst} {
  set name [clean [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match *clock_mux* $name]} {
    return "clock mux"
  }
  if {[string match u_root_gate* $name]} {
    return "root gate"
  }
  if {[regexp {^u_[a-z]+_gate[.]u_gate$} $name]} {
    return "unit gate"
  }
  if {[string match ICG* $master]} {
    return "register gate"
  }
  if {[regexp {^(input|clkbuf_0_clk$)} $name] && [regexp {^(BUF|HB)} $master] && [string match *clk* [clean [[[$inst findITerm A] getNet] getName]]]} {
    return "input buffer"
  }
  if {[string match clkbuf_leaf* $name]} {
    return "leaf buffers"
  }
  return "trunk buffers"
}

# Stages from the port to a register clock pin: each is
# {part instance cell input_iterm output_iterm}
proc clock_stages {register} {
  set stages {}
  set iterm [$register findITerm CLK]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    set stages [linsert $stages 0 [list [part_of $inst] [clean [$inst getName]] [[$inst getMaster] getName] $input $driver]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $stages
}

# Choose the sinks
proc first_behind {kind} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set parts [lmap stage [clock_stages $inst] { lindex $stage 0 }]
    set names [lmap stage [clock_stages $inst] { lindex $stage 1 }]
    if {$kind eq "gated" && "register gate" in $parts} {
      return $inst
    }
    if {$kind eq "free" && "u_free_gate.u_gate" in $names} {
      return $inst
    }
  }
  return NULL
}

# Arrivals at every stage's input and output pins, at both corners
proc stage_times {stages} {
  set times {}
  foreach stage $stages {
    lassign $stage part name cell input output
    set row {}
    foreach corner {SS FF} {
      lappend row [expr {$input eq "NULL" ? "" : [arrival $input $corner]}] [arrival $output $corner]
    }
    lappend times $row
  }
  return $times
}

proc fmt {value} {
  if {$value eq ""} {
    return "     -"
  }
  format %6.1f $value
}

set parts_order {"input buffer" "clock mux" "root gate" "unit gate" "trunk buffers" "register gate" "leaf buffers" "wire"}
set sinks {}
foreach name $::env(TRACE_SINKS) {
  switch -- $name {
    gated { set inst [first_behind gated] }
    free { set inst [first_behind free] }
    default { set inst [$block findInst $name] }
  }
  if {$inst eq "NULL"} {
    puts "trace: FAIL no register for $name"
    exit 1
  }
  lappend sinks [list $name $inst]
}

# Two passes: with the derates, then without
foreach pass {derated plain} {
  if {$pass eq "plain"} {
    unset_timing_derate
  }
  foreach sink $sinks {
    lassign $sink label inst
    set stages [clock_stages $inst]
    set times [stage_times $stages]
    set clk_pin [$inst findITerm CLK]
    set end_ss [arrival $clk_pin SS]
    set end_ff [arrival $clk_pin FF]
    puts "trace: $pass $label [clean [$inst getName]]: clock at SS [fmt $end_ss] ps, at FF [fmt $end_ff] ps, [llength $stages] stages"
    set sums [dict create]
    foreach part $parts_order {
      dict set sums $part {0.0 0.0}
    }
    set previous_ss 0.0
    set previous_ff 0.0
    foreach stage $stages row $times {
      lassign $stage part name cell
      lassign $row in_ss out_ss in_ff out_ff
      if {$in_ss eq ""} {
        set in_ss $previous_ss
        set in_ff $previous_ff
      }
      set wire_ss [expr {$in_ss - $previous_ss}]
      set wire_ff [expr {$in_ff - $previous_ff}]
      set cell_ss [expr {$out_ss - $in_ss}]
      set cell_ff [expr {$out_ff - $in_ff}]
      puts [format "trace: %s   %-14s %-34s %-22s wire %s %s  cell %s %s  at %s %s" $pass $part $name $cell \
        [fmt $wire_ss] [fmt $wire_ff] [fmt $cell_ss] [fmt $cell_ff] [fmt $out_ss] [fmt $out_ff]]
      lassign [dict get $sums wire] a b
      dict set sums wire [list [expr {$a + $wire_ss}] [expr {$b + $wire_ff}]]
      lassign [dict get $sums $part] a b
      dict set sums $part [list [expr {$a + $cell_ss}] [expr {$b + $cell_ff}]]
      set previous_ss $out_ss
      set previous_ff $out_ff
    }
    lassign [dict get $sums wire] a b
    dict set sums wire [list [expr {$a + $end_ss - $previous_ss}] [expr {$b + $end_ff - $previous_ff}]]
    foreach part $parts_order {
      lassign [dict get $sums $part] a b
      puts [format "trace: %s %s part %-14s SS %s FF %s" $pass $label $part [fmt $a] [fmt $b]]
    }
  }

  # Mean register clock arrival over all registers
  set sum_ss 0.0
  set sum_ff 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set sum_ss [expr {$sum_ss + [arrival [$inst findITerm CLK] SS]}]
      set sum_ff [expr {$sum_ff + [arrival [$inst findITerm CLK] FF]}]
      incr count
    }
  }
  puts [format "trace: %s mean register clock over %d registers: SS %s FF %s ps" $pass $count \
    [fmt [expr {$sum_ss / $count}]] [fmt [expr {$sum_ff / $count}]]]
}
