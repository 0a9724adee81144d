# Static IR drop of a placed layout

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(PLACED_IR_DEF)
set out_dir $::env(PLACED_IR_OUT)
set limits_file signoff/cmp_unit_wide.limits.toml
if {[info exists ::env(PLACED_IR_LIMITS)]} {
  set limits_file $::env(PLACED_IR_LIMITS)
}
set views_dir build/kit
if {[info exists ::env(PLACED_IR_VIEWS)]} {
  set views_dir $::env(PLACED_IR_VIEWS)
}

# Default to the specification's supply and release 2.2's standard-cell peak
# The SS cell library, and so sign-off, takes 0.63 V, which gives about a
# quarter more in percent at the same power.
set supply 0.7
if {[info exists ::env(PLACED_IR_SUPPLY)]} {
  set supply $::env(PLACED_IR_SUPPLY)
}
set cell_mw 6.3
if {[info exists ::env(PLACED_IR_CELL_MW)]} {
  set cell_mw $::env(PLACED_IR_CELL_MW)
}
set loads {1.0 1.25}
set grid_um 1.0
file mkdir $out_dir

# Read the macro figures and the drop limit of the specification
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_list]} {
  error "placed_ir: no macro_mw in $limits_file"
}
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  error "placed_ir: no ir_drop_pct in $limits_file"
}
set macro_mw [dict create]
foreach entry [split $macro_list ,] {
  if {[regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> master figure]} {
    dict set macro_mw $master $figure
  }
}
puts "placed_ir: macros [dict get $macro_mw] mW, standard cells $cell_mw mW, supply $supply V, limit $limit_pct%"

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Read only the macro views without their placeholder power
# The grid solver adds the timer's power of every cell that has a view to the
# power set here, so no cell library is read. The views still give the units
# that the layer resistances below are read in.
foreach master [dict keys $macro_mw] {
  set view $views_dir/$master.lib
  if {![file exists $view]} {
    error "placed_ir: no view $view, build the macro views without power first"
  }
  set file [open $view]
  set text [read $file]
  close $file
  if {[regexp {internal_power\s*\(} $text] || [regexp {cell_leakage_power\s*:\s*[-+.0-9eE]*[1-9]} $text]} {
    error "placed_ir: $view still holds power"
  }
  read_liberty $view
}

puts "placed_ir: reading $layout_def"
read_def $layout_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Set the layer resistances as the layout flow does
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Require the bump pins of each rail on M9
# Without pins the solver would place sources of its own on the top layer,
# so a layout without them must not give a figure.
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "placed_ir: no special net $rail in $layout_def"
  }
  if {[llength [$net getSWires]] == 0} {
    error "placed_ir: $rail has no grid wiring in $layout_def"
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    error "placed_ir: $rail has no supply pins on M9 in $layout_def"
  }
  puts "placed_ir: $rail fed by $pins pin shapes on M9"
}

# Sort the instances into macros and switching cells
# Taps, end caps, fill and decaps connect to no signal, so they draw nothing.
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      error "placed_ir: no power figure for macro [$master getName]"
    }
    lappend macros $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend cells $inst
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}
if {[llength $cells] == 0 || $cell_area == 0.0} {
  error "placed_ir: no standard cells in $layout_def"
}
set peak_mw $cell_mw
foreach inst $macros {
  set peak_mw [expr {$peak_mw + [dict get $macro_mw [[$inst getMaster] getName]]}]
}
puts [format "placed_ir: %d macros and %d switching cells, %.2f mW at peak" [llength $macros] [llength $cells] $peak_mw]

# Set the power of every instance at one load
# The standard cells share their figure by area.
proc set_load {load} {
  global macros cells cell_area cell_mw macro_mw
  foreach inst $macros {
    set watts [expr {$load * [dict get $macro_mw [[$inst getMaster] getName]] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set watts [expr {$load * $cell_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}

# Read the worst bin of the map on one layer within each macro outline
proc worst_within {rail layer map} {
  global macros dbu grid_um
  gui::set_heatmap IRDrop Net $rail
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop GridX $grid_um
  gui::set_heatmap IRDrop GridY $grid_um
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $map
  set file [open $map]
  gets $file
  set bins {}
  while {[gets $file line] >= 0} {
    lappend bins [split $line ,]
  }
  close $file
  set worst [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set value_mv ""
    foreach bin $bins {
      lassign $bin bx0 by0 bx1 by1 value
      set cx [expr {($bx0 + $bx1) / 2.0}]
      set cy [expr {($by0 + $by1) / 2.0}]
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 && ($value_mv eq "" || $value > $value_mv)} {
        set value_mv $value
      }
    }
    if {$value_mv eq ""} {
      error "placed_ir: no $layer map of $rail within [$inst getName]"
    }
    dict set worst [$inst getName] $value_mv
  }
  return $worst
}

# Set the supply of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Analyze both rails at each load
set results [dict create]
foreach load $loads {
  set_load $load
  set tag [format "%.2fx" $load]
  foreach rail {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $rail -voltage_file $out_dir/${rail}_$tag.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> drop] ||
        ![regexp {Total power\s*:\s*(\S+)\s*W} $report -> total]} {
      error "placed_ir: no IR report for $rail at $tag"
    }

    # Check the solver's power against the figures set
    set expected [expr {$load * $peak_mw}]
    if {abs($total * 1e3 - $expected) > 0.01 * $expected} {
      error [format "placed_ir: solver took %.3f mW on %s at %s, %.3f mW set" [expr {$total * 1e3}] $rail $tag $expected]
    }
    dict set results $tag $rail [expr {$drop * 1e3}]

    # Find the instance at the worst voltage
    set file [open $out_dir/${rail}_$tag.csv]
    gets $file
    set worst_volts ""
    while {[gets $file line] >= 0} {
      lassign [split $line ,] name - - x y volts
      if {$worst_volts eq "" || ($rail eq "VDD" ? $volts < $worst_volts : $volts > $worst_volts)} {
        set worst_volts $volts
        set worst_place [list [string map {\\ {}} $name] $x $y]
      }
    }
    close $file
    dict set results $tag $rail,at $worst_place

    # Take the worst within each macro outline
    # The macros' supply pins are on M4, which the grid uses nowhere else. The
    # solver draws a macro's current at the middle of each of these pins.
    set worst [worst_within $rail M4 $out_dir/${rail}_${tag}_M4.csv]
    foreach inst $macros {
      dict set results $tag [$inst getName] $rail [dict get $worst [$inst getName]]
    }
  }
}

# Report each rail and each macro
set out [open $out_dir/placed_ir.txt w]
puts $out "def $layout_def"
puts $out [format "supply_v %.3f" $supply]
puts $out [format "peak_mw %.2f" $peak_mw]
puts $out [format "limit_pct %.2f" $limit_pct]
set failed 0
foreach load $loads {
  set tag [format "%.2fx" $load]
  set allowed [expr {$limit_pct * $load}]
  foreach rail {VDD VSS} {
    set drop_mv [dict get $results $tag $rail]
    set drop_pct [expr {100.0 * $drop_mv / ($supply * 1e3)}]
    lassign [dict get $results $tag $rail,at] name x y
    puts [format "placed_ir: %s at %s peak, worst drop %.2f mV, %.2f%% of %.2f V, at most %.2f%% allowed" \
      $rail $tag $drop_mv $drop_pct $supply $allowed]
    puts "placed_ir: $rail at $tag peak, worst instance $name at ($x, $y)"
    puts $out [format "%s_%s_drop_mv %.2f" $rail $tag $drop_mv]
    puts $out [format "%s_%s_drop_pct %.3f" $rail $tag $drop_pct]
    puts $out "${rail}_${tag}_worst_at $name $x $y"
    if {$drop_pct > $allowed} {
      puts "placed_ir: FAIL, $rail over the limit at $tag peak"
      set failed 1
    }
  }
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set vdd_mv [dict get $results $tag [$inst getName] VDD]
    set vss_mv [dict get $results $tag [$inst getName] VSS]
    puts [format "placed_ir: at %s peak, worst within %s (%s) %.2f mV on VDD, %.2f mV on VSS" \
      $tag $name [[$inst getMaster] getName] $vdd_mv $vss_mv]
    puts $out [format "macro_drop_mv %s %-34s VDD %.2f VSS %.2f" $tag $name $vdd_mv $vss_mv]
  }
}
close $out
puts "placed_ir: wrote $out_dir/placed_ir.txt"
if {$failed} {
  error "placed_ir: worst drop over the limit"
}
puts "placed_ir: pass"
