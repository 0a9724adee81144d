# Idle and peak standard-cell power

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(POWER_DEF)
set peak_activity $::env(POWER_PEAK_SAIF)
set idle_activity $::env(POWER_IDLE_SAIF)
set activity_scope $::env(POWER_SCOPE)
set result_file $::env(POWER_RESULT)
set ratio_limit 15.0
set least_annotated 95.0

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

# Read the slow corner only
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

puts "power: reading $layout_def"
read_def $layout_def
if {[info exists ::env(FLOW_FUNC_SDC)]} {
  read_sdc $::env(FLOW_FUNC_SDC)
} else {
  read_sdc constraints/func.sdc
}

# Use the extracted parasitics where the layout has them
if {[info exists ::env(POWER_SPEF)] && [file exists $::env(POWER_SPEF)]} {
  puts "power: reading $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "power: no SPEF, wire loads are estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Sum the standard cells of one window
# The macros have no characterized power, so their group is taken off the total.
proc window_power {name activity_file} {
  global activity_scope least_annotated
  puts "power: $name window from $activity_file"
  read_saif -scope $activity_scope $activity_file

  # Require activity on nearly every pin
  sta::with_output_to_variable annotation {
    report_activity_annotation
  }
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "power: FAIL, no annotation report"
    exit 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]
  puts [format "power: %s window annotates %d of %d pins (%.1f%%)" $name $annotated [expr {$annotated + $missing}] $share]
  if {$share < $least_annotated} {
    puts "power: FAIL, fewer than $least_annotated% of the pins have activity"
    exit 1
  }
  report_power
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set cells [expr {($total - $macro) * 1e3}]
  set leakage [expr {([lindex $groups 2] - [lindex $groups 18]) * 1e3}]
  puts [format "power: %s standard cells %.3f mW, macros %.3f mW, standard-cell leakage %.4f mW" $name $cells [expr {$macro * 1e3}] $leakage]
  return [list $cells $leakage]
}

lassign [window_power peak $peak_activity] peak leakage
lassign [window_power idle $idle_activity] idle
set ratio [expr {100.0 * $idle / $peak}]

# Record the figures
set out [open $result_file w]
puts $out [format "peak_power_mw %.3f" $peak]
puts $out [format "idle_power_mw %.3f" $idle]
puts $out [format "idle_ratio_pct %.2f" $ratio]
puts $out [format "leakage_power_mw %.4f" $leakage]
close $out
set failed 0
puts [format "power: idle over peak %.2f%%, at most %.1f%% allowed" $ratio $ratio_limit]
if {$ratio > $ratio_limit} {
  puts "power: FAIL, idle ratio"
  set failed 1
}

# Hold a release to its own idle and leakage limits, where it has them
if {[info exists ::env(POWER_IDLE_LIMIT_MW)]} {
  puts [format "power: idle standard cells %.3f mW, at most %s mW allowed" $idle $::env(POWER_IDLE_LIMIT_MW)]
  if {$idle > $::env(POWER_IDLE_LIMIT_MW)} {
    puts "power: FAIL, idle power"
    set failed 1
  }
}
if {[info exists ::env(POWER_LEAKAGE_LIMIT_MW)]} {
  puts [format "power: standard-cell leakage %.4f mW, at most %s mW allowed" $leakage $::env(POWER_LEAKAGE_LIMIT_MW)]
  if {$leakage > $::env(POWER_LEAKAGE_LIMIT_MW)} {
    puts "power: FAIL, leakage"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "power: pass"
