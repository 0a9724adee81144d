# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def $::env(CHECK_PLACED_DEF)
set failures 0

proc report_item {name ok detail} {
  global failures
  if {$ok} {
    puts "check: pass  $name: $detail"
  } else {
    puts "check: FAIL  $name: $detail"
    incr failures
  }
}

# Set the targets
# A derivative slot (release 2.0) sets its own outline, utilization and least
# channel from the environment.
proc check_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set utilization_target [check_setting CHECK_UTILIZATION_TARGET 54.0]
set utilization_tolerance [check_setting CHECK_UTILIZATION_TOLERANCE 1.0]
set least_halo 1.0
set least_row 14.0
set chain_count 8
set top_signal_layer 7
set frozen_width [check_setting CHECK_DIE_WIDTH 174.96]
set frozen_height [check_setting CHECK_DIE_HEIGHT 116.64]
set frozen_margin 2.16

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

# A macro stands beside another within the tolerance (release 2.1 moves a
# staging macro one track pitch from its bank)
set beside_tolerance [check_setting CHECK_BESIDE_TOLERANCE 0.05]
proc beside {a b} {
  expr {abs($a - $b) < $::beside_tolerance}
}

proc stacked_on {upper lower} {
  expr {$upper >= $lower - 0.001 && $upper <= $lower + 1.0}
}

proc macro_box {inst} {
  box_um [$inst getBBox]
}

# Check utilization at the start of placement
# Cells and macros count over the core, taps left out, on the floorplan database.
puts "check: reading $floorplan_def"
read_def $floorplan_def
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
report_item utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% of the core at the start of placement (target %.1f +- %.1f)" $utilization $utilization_target $utilization_tolerance]

# Continue on the placed database
odb::dbChip_destroy [[ord::get_db] getChip]
puts "check: reading $placed_def"
read_def $placed_def
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
set margins_ok 1
foreach core_margin $core_margins {
  if {![near $core_margin $frozen_margin]} {
    set margins_ok 0
  }
}
report_item outline [expr {[near $die_x0 0] && [near $die_y0 0] && [near $die_width $frozen_width] && [near $die_height $frozen_height] && $margins_ok}] \
  [format "die %.2f x %.2f um at (%.2f, %.2f), core margins %s um (frozen: %.2f x %.2f, margin %.2f)" \
    $die_width $die_height $die_x0 $die_y0 [join [lmap value $core_margins {format %.2f $value}] " "] \
    $frozen_width $frozen_height $frozen_margin]

# Check the macros by floorplan
# A release with row macros has a floorplan of its own.
set rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    incr rows
  }
}
if {$rows} {
  source scripts/check_floorplan_rows.tcl
} else {
  # Find the macros by name
  set banks {}
  set tags {}
  set stagings {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master_name eq "fakeram_256x64" && [regexp {w(?:ay)?\[?(\d)\]?.*b(?:ank)?\[?(\d)\]?} $name -> way bank]} {
      dict set banks $way$bank $inst
    } elseif {$master_name eq "fakeram7_256x34" && [regexp {w(?:ay)?\[?(\d)\]?} $name -> way]} {
      dict set tags $way $inst
    } elseif {$master_name eq "fakeregfile_128x64" && [regexp {staging_?(\d|even|odd)} $name -> index]} {
      dict set stagings [string map {even 0 odd 1} $index] $inst
    }
  }
  report_item macros [expr {[dict size $banks] == 8 && [dict size $tags] == 2 && [dict size $stagings] == 2}] \
    "[dict size $banks] banks, [dict size $tags] tags, [dict size $stagings] staging macros"
  if {[dict size $banks] != 8 || [dict size $tags] != 2 || [dict size $stagings] != 2} {
    puts "check: $failures failed"
    exit 1
  }

  # Check orientation
  # Way 0 banks and tag 0 are mirrored, and the staging pins face each other.
  set wrong {}
  dict for {key inst} $banks {
    set expected [expr {[string index $key 0] == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  foreach {key expected} {0 MY 1 R0} {
    if {[[dict get $tags $key] getOrient] ne $expected} {
      lappend wrong "tag $key [[dict get $tags $key] getOrient]"
    }
    if {[[dict get $stagings $key] getOrient] ne $expected} {
      lappend wrong "staging $key [[dict get $stagings $key] getOrient]"
    }
  }
  report_item orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "way 0 banks and tag 0 MY, staging 0 MY, others R0"}]

  # Check the bank columns on the south edge
  set wrong {}
  foreach {way low high} {0 0 1 1 0 1 0 2 3 1 2 3} {
    lassign [macro_box [dict get $banks $way$low]] lx0 ly0 lx1 ly1
    lassign [macro_box [dict get $banks $way$high]] hx0 hy0 hx1 hy1
    if {![near $ly0 $core_y0] || ![stacked_on $hy0 $ly1] || ![near $lx0 $hx0]} {
      lappend wrong "way $way banks $low and $high"
    }
  }
  report_item bank_columns [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "four columns of two on the south edge"}]

  # Check the order from west to east
  # Way 0 and way 1 of banks 0 and 1 face each other across channel 1, tag 0 and
  # tag 1 across the tag channel, and way 0 and way 1 of banks 2 and 3 across channel 2.
  set order [list [dict get $banks 00] [dict get $banks 10] [dict get $tags 0] [dict get $tags 1] \
    [dict get $banks 02] [dict get $banks 12]]
  set edges {}
  foreach inst $order {
    lappend edges [macro_box $inst]
  }
  lassign $edges w0_low w1_low tag0 tag1 w0_high w1_high
  set channel1 [expr {[lindex $w1_low 0] - [lindex $w0_low 2]}]
  set tag_channel [expr {[lindex $tag1 0] - [lindex $tag0 2]}]
  set channel2 [expr {[lindex $w1_high 0] - [lindex $w0_high 2]}]
  set back_to_back [expr {[near [lindex $w1_low 2] [lindex $tag0 0]] && [near [lindex $tag1 2] [lindex $w0_high 0]]}]
  set east_flush [near [lindex $w1_high 2] $core_x1]
  set tags_south [expr {[near [lindex $tag0 1] $core_y0] && [near [lindex $tag1 1] $core_y0]}]
  set least_channel [check_setting CHECK_LEAST_CHANNEL [expr {$least_row + 2 * $least_halo}]]
  set channels_wide [expr {$channel1 >= $least_channel - 0.001 && $tag_channel >= $least_channel - 0.001 && $channel2 >= $least_channel - 0.001}]
  report_item macro_positions [expr {$back_to_back && $east_flush && $tags_south && $channels_wide}] \
    [format "channels %.2f, %.2f, %.2f um, tags between the pairs %s, east column flush %s" \
      $channel1 $tag_channel $channel2 [expr {$back_to_back && $tags_south ? "yes" : "no"}] [expr {$east_flush ? "yes" : "no"}]]

  # Check the staging pair
  # The pair stands on the bank columns of channel 1, or on the tags where the
  # band above the banks is too short, facing each other across a channel.
  lassign [macro_box [dict get $stagings 0]] s0x0 s0y0 s0x1 s0y1
  lassign [macro_box [dict get $stagings 1]] s1x0 s1y0 s1x1 s1y1
  set on_banks [expr {[stacked_on $s0y0 [lindex [macro_box [dict get $banks 01]] 3]]
    && [stacked_on $s1y0 [lindex [macro_box [dict get $banks 11]] 3]]
    && [beside $s0x1 [lindex $w0_low 2]] && [beside $s1x0 [lindex $w1_low 0]]}]
  set on_tags [expr {[stacked_on $s0y0 [lindex $tag0 3]] && [stacked_on $s1y0 [lindex $tag1 3]]
    && [beside $s0x0 [lindex $w1_low 2]] && [beside $s1x1 [lindex $w0_high 0]]}]
  set staging_channel [expr {$s1x0 - $s0x1}]
  report_item staging_position [expr {($on_banks || $on_tags) && $staging_channel >= $least_channel}] \
    [format "staging at (%.2f, %.2f) and (%.2f, %.2f), %s, %.2f um apart" $s0x0 $s0y0 $s1x0 $s1y0 \
      [expr {$on_banks ? "on the bank columns" : $on_tags ? "on the tags" : "neither on the bank columns nor on the tags"}] \
      $staging_channel]
  set channel_walls [list [lindex $w0_low 2] [lindex $w1_low 0] [lindex $w0_high 2] [lindex $w1_high 0]]
  set channels_expected 2
  set cache_west [lindex $w0_low 0]
}

# Check halos and keep-outs
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $least_halo || [um [$halo yMin]] < $least_halo \
      || [um [$halo xMax]] < $least_halo || [um [$halo yMax]] < $least_halo} {
    lappend wrong "[$inst getName] has no halo"
    continue
  }
  lassign [macro_box $inst] x0 y0 x1 y1
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $x1 + $least_halo - 0.001 && $rx1 > $x0 - $least_halo + 0.001 \
        && $ry0 < $y1 + $least_halo - 0.001 && $ry1 > $y0 - $least_halo + 0.001} {
      lappend wrong "row [$row getName] inside the halo of [$inst getName]"
      break
    }
  }
}
report_item halos [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 3] ", "] : "every macro has a halo of at least $least_halo um, clear of rows"}]

# Check the channel blockages
set blocked 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
  foreach {left right} $channel_walls {
    if {[$blockage isSoft] && $bx0 >= $left - 0.01 && $bx1 <= $right + 0.01 && $by1 - $by0 > 40.0} {
      incr blocked
    }
  }
}
report_item channel_blockages [expr {$blocked >= $channels_expected}] "$blocked soft blockages in the macro channels"

# Check taps in every row piece
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < $least_row} {
    incr short
  }
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    incr bare
  }
}
report_item taps [expr {$bare == 0}] "[llength [$block getRows]] rows, $bare without a tap, $short shorter than $least_row um"

# Check the pin sides
proc on_edge {a b} {
  expr {abs($a - $b) < 0.5}
}
proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set third [expr {$die_height / 3.0}]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] layer x y
  if {[string match l2_* $name]} {
    set ok [expr {[on_edge $y $die_y1] && $x >= $cache_west}]
  } elseif {[string match ld_* $name]} {
    set ok [expr {[on_edge $x $die_x0] && $y <= $third}]
  } elseif {[string match st_* $name]} {
    set ok [expr {[on_edge $x $die_x0] && $y >= 2 * $third}]
  } else {
    set ok [expr {[on_edge $x $die_x0] && $y >= $third && $y <= 2 * $third}]
  }
  if {!$ok} {
    lappend wrong [format "%s at (%.2f, %.2f)" $name $x $y]
  }
}
report_item pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] misplaced, [join [lrange $wrong 0 3] {, }]" : "west thirds ld_, control, st_; l2_ north over the cache"}]

# Trace the scan chains
# Each chain is followed from its scan input through buffers and SI pins.
proc follow_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[follow_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[string match DFF* $master_name]} {
    incr plain_flops
  }
}
report_item scan_replaced [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops others"

set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set next {}
    foreach load [follow_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
    incr length
  }
  if {!$ended} {
    lappend broken "chain $chain stops after $length flops"
  }
  lappend lengths $length
}
set total [expr [join [concat 0 $lengths] +]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
report_item scan_chains [expr {[llength $broken] == 0 && $total == $scan_flops && $spread <= 1}] \
  "lengths [join $lengths { }], $total of $scan_flops flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"

# Trace the scan enable tree
set enable_loads [follow_buffers [[$block findBTerm scan_en] getNet]]
set enables 0
set others 0
foreach load $enable_loads {
  if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
    incr enables
  } else {
    incr others
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
report_item scan_enable [expr {$others == 0 && $enables == $scan_flops + $gates}] \
  "$enables test enables on its own tree ($scan_flops flops, $gates clock gates), $others other loads"

# Check the routing layers
set settings {}
foreach script [glob flow/*.tcl] {
  set text [read [set file [open $script]]]
  close $file
  foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M(\d+)-M(\d+)} $text] {
    lappend settings "[file tail $script] M$low-M$high"
    if {$low < 1 || $high > $top_signal_layer} {
      lappend wrong_layers "[file tail $script] M$low-M$high"
    }
  }
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
        incr high_shapes
      }
    }
  }
}
# Read signal wiring from the DEF's NETS section
set file [open $placed_def]
set text [read $file]
close $file
set nets_start [string first "\nNETS " $text]
if {$nets_start >= 0} {
  set nets_text [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
  foreach {match level} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M(\d+)} $nets_text] {
    if {$level > $top_signal_layer} {
      incr high_shapes
    }
  }
}
report_item routing_layers [expr {[llength $settings] > 0 && ![info exists wrong_layers] && $high_shapes == 0}] \
  "settings [join $settings {, }], $high_shapes signal shapes above M$top_signal_layer"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
