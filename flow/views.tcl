# Hand-off views

set design cmp_unit
set platform $::env(FLOW_HOME)/platforms/asap7
set results build/flow
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
set handoff build/handoff
if {[info exists ::env(HANDOFF)]} {
  set handoff $::env(HANDOFF)
}
file mkdir $handoff
set step $::env(VIEW_STEP)

# Read technology, cells and macros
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

# Read one corner for a timing view, the slow and fast ones for a mode
# A timing view is written in a session with its own corner alone, because
# with several corners loaded every view takes the slow clock-to-output.
set lib_dir $platform/lib/NLDM
set corners [expr {$step in {func shift} ? {SS FF} : [list $step]}]
define_corners {*}$corners
foreach name $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                   SIMPLE_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib} {
      read_liberty -corner $name $lib_dir/asap7sc7p5t_[string map [list VT $vt C $name] $group]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $name $lib_dir/$macro.lib
  }
}
read_db $results/final.odb
source $platform/setRC.tcl

# Read the sign-off extraction
# The views take the parasitics that sign-off extracted from the same layout,
# so that the models time the block as its sign-off did. The router's own
# extraction put the input constraints up to 7.5 ps off. The kit has one set
# of extraction rules, so every corner's SPEF holds the same values.
set parasitics $::env(VIEW_PARASITICS)
set spef_corner [expr {$step in {func shift} ? "SS" : $step}]
read_spef $parasitics/$spef_corner.spef
if {$step ni {func shift}} {
  file copy -force $parasitics/$step.spef $handoff/${design}_$step.spef
}
set ::clock_tree_built 1

# Time the block as sign-off does
# The layout tool's own timing settings come from its make include (PNR_VIEWS_SETUP).
if {[info exists ::env(PNR_VIEWS_SETUP)]} {
  source $::env(PNR_VIEWS_SETUP)
}

# Write the mode's constraints
# The port delays count from the register nearest the mean clock arrival at
# both sign-off corners, so they are written with both corners loaded.
if {$step in {func shift}} {
  if {$step eq "func" && [info exists ::env(FLOW_FUNC_SDC)]} {
    read_sdc $::env(FLOW_FUNC_SDC)
  } else {
    read_sdc constraints/$step.sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc $handoff/${design}_$step.sdc

  # Let the driving cell resolve at any corner
  # The writer names the slow library on each set_driving_cell, which stops the
  # file with an error wherever only another corner's cells are loaded.
  set file [open $handoff/${design}_$step.sdc]
  set text [read $file]
  close $file
  regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
  set file [open $handoff/${design}_$step.sdc w]
  puts -nonewline $file $text
  close $file
  puts "views: wrote $handoff/${design}_$step.sdc"
}

# Write the netlist without fill, decap and taps, and the abstract
if {$step eq "func"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/$design.v
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "views: wrote $handoff/$design.v and $design.lef"

  # Open M9 over the supply pins
  # The abstract covers each used layer over the whole die, M9 too, which would
  # hide the supply pins under the bumps. M9 holds only the grid's straps, so its
  # obstruction becomes those straps with the pin shapes cut out.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  set pin_boxes {}
  foreach rail {VDD VSS} {
    foreach bpin [[$block findBTerm $rail] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set obstructions {}
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set pieces [list [list [$box yMin] [$box yMax]]]
        foreach pin $pin_boxes {
          lassign $pin px0 py0 px1 py1
          if {$px0 != $x0 || $px1 != $x1} {
            continue
          }
          set cut {}
          foreach piece $pieces {
            lassign $piece y0 y1
            if {$py1 <= $y0 || $py0 >= $y1} {
              lappend cut $piece
              continue
            }
            if {$py0 > $y0} {
              lappend cut [list $y0 $py0]
            }
            if {$py1 < $y1} {
              lappend cut [list $py1 $y1]
            }
          }
          set pieces $cut
        }
        foreach piece $pieces {
          lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] \
            [expr {double([lindex $piece 0]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double([lindex $piece 1]) / $dbu}]]
        }
      }
    }
  }
  set file [open $handoff/$design.lef]
  set text [read $file]
  close $file
  set die_rect [format "     RECT  0 0 %g %g ;" [expr {double([[$block getDieArea] xMax]) / $dbu}] [expr {double([[$block getDieArea] yMax]) / $dbu}]]
  set old_m9 "    LAYER M9 ;\n$die_rect\n"
  if {[string first $old_m9 $text] < 0} {
    error "views: the abstract has no whole-die M9 obstruction to replace"
  }
  set text [string map [list $old_m9 "    LAYER M9 ;\n[join $obstructions "\n"]\n"] $text]

  # Reserve the slot's implant layers
  # VIEW_IMPLANT_LAYERS: the abstract covers each implant layer that the cells
  # use. A release that drops into another's slot lists that slot's layers, so
  # that its abstract keeps them whether or not its own cells use each one
  # (release 2.1 has no SLVT cell, 2.0's slot reserves SLVT).
  if {[info exists ::env(VIEW_IMPLANT_LAYERS)]} {
    set implants {LVTN LVTP RVTN RVTP SLVTN SLVTP}
    set obs_start [string first "  OBS\n" $text]
    if {$obs_start < 0} {
      error "views: the abstract has no obstructions"
    }
    set position [expr {$obs_start + 6}]
    set end $position
    while {[regexp {^    LAYER (\S+) ;\n     RECT [^\n]*\n} [string range $text $end end] whole layer]} {
      if {$layer ni $implants} {
        break
      }
      incr end [string length $whole]
    }
    set reserved {}
    foreach layer $::env(VIEW_IMPLANT_LAYERS) {
      if {$layer ni $implants} {
        error "views: $layer is no implant layer"
      }
      append reserved "    LAYER $layer ;\n$die_rect\n"
    }
    set text "[string range $text 0 [expr {$position - 1}]]$reserved[string range $text $end end]"
    puts "views: implant layers of the slot reserved: $::env(VIEW_IMPLANT_LAYERS)"
  }
  set file [open $handoff/$design.lef w]
  puts -nonewline $file $text
  close $file
  puts "views: M9 obstruction of [llength $obstructions] strap pieces around [llength $pin_boxes] supply pin shapes"
}
if {$step in {func shift}} {
  exit
}

# Drop the driving cells from the view's constraints
# A driving cell at the clock port is counted into every arc of the model. The
# derates stay, so that each arc carries the block's own 5% and the SRAMs' 10%,
# as its sign-off does. Without them the models read up to 26 ps better than
# the block's own timing at its ports, and the top must not derate them again.
set source [open $handoff/${design}_func.sdc]
set lines {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_driving_cell} $line]} {
    continue
  }
  lappend lines $line
}
close $source
set view_sdc $results/views_$step.sdc
set out [open $view_sdc w]
puts $out [join $lines "\n"]
close $out

# Write the timing view of this corner
read_sdc $view_sdc
write_timing_model -library_name ${design}_$step $handoff/${design}_$step.lib
puts "views: wrote $handoff/${design}_$step.lib and ${design}_$step.spef"
