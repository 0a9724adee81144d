# Floorplan

source flow/setup.tcl
source flow/scan.tcl

set netlist build/synth/cmp_unit.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
read_verilog $netlist
link_design $design
read_sdc $flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist
# Flops are counted at the area of their scan twins, which replace them below.
proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]

# Set the frozen outline
# The die was sized once, at the RTL freeze, for 54% utilization at the start of
# placement (the plan gives the derivation). It stays fixed from then on, so that
# later netlists and ECOs move neither the outline nor the pins under the bumps.
# A derivative in a new slot (release 2.0) sets its own.
set die_width [flow_setting FLOW_DIE_WIDTH 174.96]
set die_height [flow_setting FLOW_DIE_HEIGHT 116.64]
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% utilization" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by master and name
# Way and bank numbers are read from names such as g_way[0].g_bank[1] or
# u_bank_w0_b1, staging macros from u_staging_even or u_staging_0. The
# database keeps the brackets of such names escaped, so backslashes are dropped.
proc find_macro {master_name pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      return $inst
    }
  }
  error "floorplan: no $master_name instance matches $pattern"
}
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Keep the staging pins off the M5 tracks
# The register file's pins lie 0.144 um apart between its M4 supply stripes,
# and a via dropped onto a pin from an M5 track breaks the spacing to the
# stripes. Each macro moves by less than one track pitch until its pin column
# starts 0.008 um past a track, which routed clean where other offsets did not.
#
# Where the pair stands on the tags, each macro also faces a bank column, whose
# M4 obstruction spans its whole edge. The register file's M4 supply stripes end
# 0.048 um inside its edge and need 0.072 um to metal, so a move of under
# 0.024 um breaks that spacing (release 2.0's odd macro, 0.018 um from its bank).
# FLOW_STAGING_BANK_GAP steps such a macro one more pitch away from the bank.
proc clear_of_m5_tracks {x width orient direction {least_gap 0}} {
  set pin_x [expr {round(1000 * ($orient eq "MY" ? $x + $width - 0.024 : $x))}]
  set shift [expr {(20 - $pin_x % 48 + 96) % 48}]
  if {$direction < 0 && $shift > 0} {
    set shift [expr {$shift - 48}]
  }
  if {abs($shift) < round(1000 * $least_gap)} {
    set shift [expr {$shift + 48 * $direction}]
  }
  expr {$x + $shift / 1000.0}
}

if {[flow_setting FLOW_CACHE_ROWS 0]} {
  source flow/floorplan_rows.tcl
} else {
  lassign [master_size fakeram_256x64] bank_width bank_height
  lassign [master_size fakeram7_256x34] tag_width tag_height
  lassign [master_size fakeregfile_128x64] staging_width staging_height

  # Place the cache from the east edge westwards
  # Channels of 16.416 um leave rows of 14.256 um between the halos, long enough
  # for the tap cell that the kit puts only into rows of 14 um or more.
  set channel 16.416
  set tag_channel [flow_setting FLOW_TAG_CHANNEL $channel]
  set channel [flow_setting FLOW_BANK_CHANNEL $channel]
  set halo 1.08

  # Leave a gap between stacked macros
  # Stacked macros stand 0.48 um apart, ten M4 tracks. Their lowest pins lie
  # 0.048 um above the bottom edge, and a wire into one would break the M4
  # spacing to the obstruction of a macro abutting below.
  set stack_gap 0.48
  set core_left $margin
  set core_bottom $margin
  set core_right [expr {$margin + $core_width}]
  set w1_high_x [expr {$core_right - $bank_width}]
  set w0_high_x [expr {$w1_high_x - $channel - $bank_width}]
  set tag1_x [expr {$w0_high_x - $tag_width}]
  set tag0_x [expr {$tag1_x - $tag_channel - $tag_width}]
  set w1_low_x [expr {$tag0_x - $bank_width}]
  set w0_low_x [expr {$w1_low_x - $channel - $bank_width}]
  set cache_left $w0_low_x
  if {$cache_left - $core_left < [flow_setting FLOW_WEST_LEAST 30.0]} {
    error "floorplan: only [expr {$cache_left - $core_left}] um left west of the cache"
  }

  # Mirror way 0 banks and tag 0 so that their pins face the channels
  set columns [list 0 $w0_low_x MY 1 $w1_low_x R0 0 $w0_high_x MY 1 $w1_high_x R0]
  foreach {way x orient} $columns {
    set pair [expr {$x < $tag0_x ? 0 : 2}]
    foreach bank [list $pair [expr {$pair + 1}]] {
      set y [expr {$core_bottom + ($bank % 2) * ($bank_height + $stack_gap)}]
      set inst [find_macro fakeram_256x64 [format {w(ay)?\[?%d\]?.*b(ank)?\[?%d\]?} $way $bank]]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
  }
  foreach {way x orient} [list 0 $tag0_x MY 1 $tag1_x R0] {
    set inst [find_macro fakeram7_256x34 [format {w(ay)?\[?%d\]?} $way]]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  }

  # Stack the staging pair on the bank columns of channel 1, facing each other
  # Both stand flush with the channel's walls, so the channel runs on between them
  # without a notch of short rows. Where the band above the banks is too short,
  # the pair stands on the tags instead, flush with the bank columns on either
  # side, and the tag channel runs on between them.
  set staging_y [expr {$core_bottom + 2 * $bank_height + 2 * $stack_gap}]
  set staging_x0 [expr {$w0_low_x + $bank_width - $staging_width}]
  set staging_x1 $w1_low_x
  set staging_shift {-1 1}
  if {$staging_y + $staging_height > $core_bottom + $core_height} {
    set staging_y [expr {$core_bottom + $tag_height + $stack_gap}]
    set staging_x0 $tag0_x
    set staging_x1 [expr {$w0_high_x - $staging_width}]
    set staging_shift {1 -1}
    puts "floorplan: staging macros on the tags, the band above the banks is [format %.1f [expr {$core_height - 2 * $bank_height - $stack_gap}]] um"
  }

  set bank_gap [expr {$staging_shift eq {1 -1} ? [flow_setting FLOW_STAGING_BANK_GAP 0] : 0}]
  set staging_x0 [clear_of_m5_tracks $staging_x0 $staging_width MY [lindex $staging_shift 0] $bank_gap]
  set staging_x1 [clear_of_m5_tracks $staging_x1 $staging_width R0 [lindex $staging_shift 1] $bank_gap]
  foreach {index x orient} [list {0|even} $staging_x0 MY {1|odd} $staging_x1 R0] {
    set inst [find_macro fakeregfile_128x64 "staging_?($index)"]
    place_macro -macro_name [$inst getName] -location [list $x $staging_y] -orientation $orient -exact
  }

  # Add halos and channel blockages
  # The bank channels carry the write data, the address buffers and the hold
  # buffers of their macros. Soft blockages keep the placer's logic out of them,
  # and the legalizer and repairs may still put buffers there. The tag channel is
  # left open for the tag compare and way select.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo_dbu [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
  }
  set channel_top [expr {$core_bottom + 2 * $bank_height + $stack_gap}]
  foreach x [list [expr {$w0_low_x + $bank_width}] [expr {$w0_high_x + $bank_width}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($core_bottom * $dbu)}] \
      [expr {round(($x + $channel) * $dbu)}] [expr {round($channel_top * $dbu)}]]
    $blockage setSoft
  }
}

# Swap in the scan flops
scan_replace_flops scan_en
if {[flow_setting FLOW_SCAN_GATES 0]} {
  scan_connect_gates scan_en
}

# Cut rows around the macros and place taps
set tap_master TAPCELL_ASAP7_75t_R
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# Tap every row piece that tapcell left bare
# Every row that can hold a cell must hold a tap, so a bare piece gets one in its middle.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
    set tap [odb::dbInst_create $block [$db findMaster $tap_master] extra_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "floorplan: [llength [$block getRows]] rows, $added extra taps"

# Place the pins by edge
# The west edge carries the core channels: load beats on the lower third, store
# beats on the upper third, and clock, reset, command, response and scan between.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}
# Copy every signal pin from another release's floorplan
# The pin placer weighs the netlist's connections, so a new netlist moves pins.
# A build that must keep a released abstract (the 1.0 GHz grade) copies them.
proc copy_pins {def_file} {
  set file [open $def_file]
  set units 1000.0
  set inside 0
  set name ""
  set copied 0
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^PINS } $line]} {
      set inside 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
      set name [expr {[string match {*SPECIAL*} $rest] ? "" : $pin}]
    } elseif {$inside && $name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      set size [list [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}]]
      set offset [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    } elseif {$inside && $name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
      set location [list [expr {($x + [lindex $offset 0]) / $units}] [expr {($y + [lindex $offset 1]) / $units}]]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
      incr copied
      set name ""
    }
  }
  close $file
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$copied != $ports} {
    error "floorplan: $def_file places $copied pins of the $ports signal ports"
  }
  puts "floorplan: copied $copied pins from $def_file"
}

# Map every signal pin from another release's floorplan onto a new outline
# Each edge keeps the other release's pin order. West pins keep their share of
# the die's height and north pins their share of the cache's width, and each
# pin then takes the nearest track at least two tracks past the one before it.
proc map_pins {def_file cache_left cache_right} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $def_file]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> - - source_width source_height
  set source_cache_left $source_width
  foreach {- x} [regexp -all -inline {fakeram_256x64 \+ [^;]*?\( (-?\d+) -?\d+ \)} $text] {
    set source_cache_left [expr {min($source_cache_left, $x)}]
  }
  set source_cache_right [expr {$source_width - round(2.16 * $units)}]
  set die [$block getDieArea]
  set sides [dict create]
  foreach {- pin body} [regexp -all -inline {\n\s*- (\S+) \+ NET \S+([^;]*);} [lindex [regexp -inline {\nPINS .*?\nEND PINS} $text] 0]] {
    if {[string match {*SPECIAL*} $body] || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer x0 y0 x1 y1]
        || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $body -> x y orient]} {
      continue
    }
    set size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    set centre_x [expr {$x + ($x0 + $x1) / 2.0}]
    set centre_y [expr {$y + ($y0 + $y1) / 2.0}]
    if {$centre_x < $units} {
      set position [expr {$centre_y / $source_height * [$die yMax]}]
      set inset [expr {$centre_x / $units}]
      dict lappend sides west [list $position $pin $layer $size $inset]
    } elseif {$centre_y > $source_height - $units} {
      set share [expr {($centre_x - $source_cache_left) / double($source_cache_right - $source_cache_left)}]
      set position [expr {($cache_left + $share * ($cache_right - $cache_left)) * $dbu}]
      set inset [expr {($source_height - $centre_y) / $units}]
      dict lappend sides north [list $position $pin $layer $size $inset]
    } else {
      error "floorplan: pin $pin of $def_file is on neither the west nor the north edge"
    }
  }
  set mapped 0
  dict for {side pins} $sides {
    set layer [[ord::get_db_tech] findLayer [lindex $pins 0 2]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$side eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

    # Keep each west pin in its third, and the north pins over the cache
    # A third ends a track short of the next, so that pins stay two tracks apart across it.
    if {$side eq "west"} {
      set edge [expr {double([$die yMax])}]
      set bounds [list [$die yMin] [expr {$edge / 3}] [expr {2 * $edge / 3}] [$die yMax]]
    } else {
      set bounds [list [expr {$cache_left * $dbu}] [expr {$cache_right * $dbu}]]
    }
    set corner [expr {round(2.0 * $dbu)}]
    set groups {}
    foreach entry [lsort -real -index 0 $pins] {
      set group 0
      while {$group < [llength $bounds] - 2 && [lindex $entry 0] >= [lindex $bounds [expr {$group + 1}]]} {
        incr group
      }
      dict lappend groups $group $entry
    }

    # Take the nearest tracks two apart, forwards from the group's lower bound,
    # then backwards from its upper one
    dict for {group entries} $groups {
      set low [expr {[lindex $bounds $group] + ($group == 0 ? $corner : 1)}]
      set high [expr {[lindex $bounds [expr {$group + 1}]] - ($group == [llength $bounds] - 2 ? $corner : $pitch)}]
      set indices {}
      set next 0
      foreach entry $entries {
        set position [lindex $entry 0]
        set index $next
        while {$index < [llength $tracks] - 1 && ([lindex $tracks $index] < $low
               || abs([lindex $tracks [expr {$index + 1}]] - $position) < abs([lindex $tracks $index] - $position))} {
          incr index
        }
        lappend indices $index
        set next [expr {$index + 2}]
      }
      set last [llength $tracks]
      for {set i [expr {[llength $indices] - 1}]} {$i >= 0} {incr i -1} {
        set index [expr {min([lindex $indices $i], $last - 2)}]
        while {$index > 0 && [lindex $tracks $index] > $high} {
          incr index -1
        }
        if {$index < 0 || [lindex $tracks $index] < $low} {
          error "floorplan: the $side edge has too few tracks for its pins between [expr {$low / $dbu}] and [expr {$high / $dbu}] um"
        }
        lset indices $i $index
        set last $index
      }
      foreach entry $entries index $indices {
        lassign $entry position pin layer_name size inset
        set along [expr {double([lindex $tracks $index]) / $dbu}]
        set location [expr {$side eq "west" ? [list $inset $along] : [list $along [expr {double([$die yMax]) / $dbu - $inset}]]}]
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -placed_status
        incr mapped
      }
    }
  }
  puts "floorplan: mapped [dict size $sides] edges, $mapped pins from $def_file"
}

set pin_source [flow_setting FLOW_PIN_SOURCE ""]
set pin_map [flow_setting FLOW_PIN_MAP ""]
if {$pin_source ne ""} {
  copy_pins $pin_source
} elseif {$pin_map ne ""} {
  map_pins $pin_map $cache_left [expr {$die_width - $margin}]
} else {
  set third [expr {$die_height / 3.0}]
  set_io_pin_constraint -pin_names [port_names {ld_*}] -region left:0-$third
  set_io_pin_constraint -pin_names [port_names {clk scan_clk rst_n test_mode scan_en scan_in* scan_out* cmd_* rsp_* int_req}] \
    -region left:$third-[expr {2 * $third}]
  set_io_pin_constraint -pin_names [port_names {st_*}] -region left:[expr {2 * $third}]-$die_height
  set_io_pin_constraint -pin_names [port_names {l2_*}] -region top:$cache_left-[expr {$die_width - $margin}]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# Build the power grid
source flow/pdn.tcl

save_stage 1_floorplan
