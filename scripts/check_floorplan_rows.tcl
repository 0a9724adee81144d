# Floorplan check, row macro floorplan

# Find the macros by name
set row_macros {}
set tags {}
set stagings {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master_name eq "fakeram7_256x256" && [regexp {w(?:ay)?\[?(\d)\]?} $name -> way]} {
    dict set row_macros $way $inst
  } elseif {$master_name eq "fakeram7_256x34" && [regexp {w(?:ay)?\[?(\d)\]?} $name -> way]} {
    dict set tags $way $inst
  } elseif {$master_name eq "fakeregfile_128x64" && [regexp {staging_?(\d|even|odd)} $name -> index]} {
    dict set stagings [string map {even 0 odd 1} $index] $inst
  }
}
report_item macros [expr {[dict size $row_macros] == 2 && [dict size $tags] == 2 && [dict size $stagings] == 2}] \
  "[dict size $row_macros] row macros, [dict size $tags] tags, [dict size $stagings] staging macros"
if {[dict size $row_macros] != 2 || [dict size $tags] != 2 || [dict size $stagings] != 2} {
  puts "check: $failures failed"
  exit 1
}

# Check orientation
# Way 0's row macro, tag 0 and staging 0 are mirrored, so that each pair's pins face each other.
set wrong {}
foreach {key expected} {0 MY 1 R0} {
  foreach {kind macros} [list row $row_macros tag $tags staging $stagings] {
    if {[[dict get $macros $key] getOrient] ne $expected} {
      lappend wrong "$kind $key [[dict get $macros $key] getOrient]"
    }
  }
}
report_item orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "way 0's row macro, tag 0 and staging 0 MY, others R0"}]

# Check the order from west to east
# Tag 0 and tag 1 face each other across the tag channel, tag 1 stands back to
# back with way 0's row macro, and the row macros face each other across the
# data channel, way 1's flush with the east edge. All four stand on the south edge.
lassign [macro_box [dict get $tags 0]] t0x0 t0y0 t0x1 t0y1
lassign [macro_box [dict get $tags 1]] t1x0 t1y0 t1x1 t1y1
lassign [macro_box [dict get $row_macros 0]] r0x0 r0y0 r0x1 r0y1
lassign [macro_box [dict get $row_macros 1]] r1x0 r1y0 r1x1 r1y1
set tag_channel [expr {$t1x0 - $t0x1}]
set data_channel [expr {$r1x0 - $r0x1}]
set back_to_back [near $t1x1 $r0x0]
set east_flush [near $r1x1 $core_x1]
set south [expr {[near $t0y0 $core_y0] && [near $t1y0 $core_y0] && [near $r0y0 $core_y0] && [near $r1y0 $core_y0]}]
set least_channel [check_setting CHECK_LEAST_CHANNEL [expr {$least_row + 2 * $least_halo}]]
set channels_wide [expr {$tag_channel >= $least_channel - 0.001 && $data_channel >= $least_channel - 0.001}]
report_item macro_positions [expr {$back_to_back && $east_flush && $south && $channels_wide}] \
  [format "tag channel %.2f um, data channel %.2f um, tag 1 back to back with way 0 %s, way 1 flush east %s, on the south edge %s" \
    $tag_channel $data_channel [expr {$back_to_back ? "yes" : "no"}] [expr {$east_flush ? "yes" : "no"}] [expr {$south ? "yes" : "no"}]]

# Check the staging pair
# The pair stands on the tags, facing each other across the tag channel.
lassign [macro_box [dict get $stagings 0]] s0x0 s0y0 s0x1 s0y1
lassign [macro_box [dict get $stagings 1]] s1x0 s1y0 s1x1 s1y1
set on_tags [expr {[stacked_on $s0y0 $t0y1] && [stacked_on $s1y0 $t1y1] && [beside $s0x0 $t0x0] && [beside $s1x1 $r0x0]}]
set staging_channel [expr {$s1x0 - $s0x1}]
report_item staging_position [expr {$on_tags && $staging_channel >= $least_channel}] \
  [format "staging at (%.2f, %.2f) and (%.2f, %.2f), %s, %.2f um apart" $s0x0 $s0y0 $s1x0 $s1y0 \
    [expr {$on_tags ? "on the tags" : "not on the tags"}] $staging_channel]

set channel_walls [list $r0x1 $r1x0]
set channels_expected 1
set cache_west $t0x0
