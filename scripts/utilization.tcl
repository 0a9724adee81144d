# Utilization at the start of placement

set platform $::env(FLOW_HOME)/platforms/asap7
set floorplan_def $::env(UTILIZATION_DEF)
set result_file $::env(UTILIZATION_RESULT)
set target 54.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set target $::env(UTILIZATION_TARGET)
}
set tolerance 1.0
if {[info exists ::env(UTILIZATION_TOLERANCE)]} {
  set tolerance $::env(UTILIZATION_TOLERANCE)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
puts "utilization: reading $floorplan_def"
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cells, taps and macros
# Fill cannot stand in a floorplan, so every instance counts.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}

# Count the spare cells of a release that adds them after global placement
# They stand in the placed DEF only, under names that begin with spare_.
if {[info exists ::env(UTILIZATION_SPARE_DEF)]} {
  set spare_def $::env(UTILIZATION_SPARE_DEF)
  set spare_area 0.0
  set spares 0
  set file [open $spare_def]
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    }
    if {$in_components && [regexp {^\s*- (spare_\S+) (\S+) } $line -> name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "utilization: $master_name of $name is in no library"
      }
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr spares
    }
  }
  close $file
  if {$spares == 0} {
    error "utilization: no spare cells in $spare_def"
  }
  puts [format "utilization: %d spare cells of %.1f um2 from %s, counted" $spares $spare_area $spare_def]
  set cell_area [expr {$cell_area + $spare_area}]
  incr cells $spares
}

# Divide by the core, the rows' outline
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells of %.1f um2, %d macros of %.1f um2" $cells $cell_area $macros $macro_area]
puts [format "utilization: core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "utilization: %.2f%%, target %.1f%% +- %.1f" $utilization $target $tolerance]

set out [open $result_file w]
puts $out [format "utilization_start_pct %.2f" $utilization]
close $out

# Judge the figure
# Flops that are not yet scan-replaced would understate the start, so they fail too.
set failed 0
if {$plain_flops > 0} {
  puts "utilization: FAIL, $plain_flops flops are not scan-replaced"
  set failed 1
}
if {abs($utilization - $target) > $tolerance} {
  puts "utilization: FAIL, outside the target"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "utilization: pass"
