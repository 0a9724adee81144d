# Row macro floorplan

lassign [master_size fakeram7_256x256] row_width row_height
lassign [master_size fakeram7_256x34] tag_width tag_height
lassign [master_size fakeregfile_128x64] staging_width staging_height

# Place the cache from the east edge westwards
# The two row macros face each other across the data channel, so that bit i of
# every entry of both ways stands at one height, where the word and way
# selects take it. The tags face each other across the tag channel west of
# them, as in the bank floorplan.
set data_channel [flow_setting FLOW_DATA_CHANNEL 19.44]
set tag_channel [flow_setting FLOW_TAG_CHANNEL 16.416]
set halo 1.08
set stack_gap 0.48
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set way1_x [expr {$core_right - $row_width}]
set way0_x [expr {$way1_x - $data_channel - $row_width}]
set tag1_x [expr {$way0_x - $tag_width}]
set tag0_x [expr {$tag1_x - $tag_channel - $tag_width}]
set cache_left $tag0_x
if {$cache_left - $core_left < [flow_setting FLOW_WEST_LEAST 30.0]} {
  error "floorplan: only [expr {$cache_left - $core_left}] um left west of the cache"
}

foreach {way x orient} [list 0 $way0_x MY 1 $way1_x R0] {
  set inst [find_macro fakeram7_256x256 [format {w(ay)?\[?%d\]?} $way]]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
}
foreach {way x orient} [list 0 $tag0_x MY 1 $tag1_x R0] {
  set inst [find_macro fakeram7_256x34 [format {w(ay)?\[?%d\]?} $way]]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
}

# Stand the staging pair on the tags, facing each other
# The odd macro's back abuts way 0's row macro, so it keeps one more track
# pitch clear of that macro's obstruction.
set staging_y [expr {$core_bottom + $tag_height + $stack_gap}]
set staging_x0 [clear_of_m5_tracks $tag0_x $staging_width MY 1]
set staging_x1 [clear_of_m5_tracks [expr {$way0_x - $staging_width}] $staging_width R0 -1 \
  [flow_setting FLOW_STAGING_BANK_GAP 0.024]]
foreach {index x orient} [list {0|even} $staging_x0 MY {1|odd} $staging_x1 R0] {
  set inst [find_macro fakeregfile_128x64 "staging_?($index)"]
  place_macro -macro_name [$inst getName] -location [list $x $staging_y] -orientation $orient -exact
}
puts [format "floorplan: rows at %.2f and %.2f, data channel %.2f um, tags at %.2f and %.2f, tag channel %.2f um" \
  $way0_x $way1_x $data_channel $tag0_x $tag1_x $tag_channel]

# Add halos
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Keep the placer's logic out of the data channel
# The channel carries the row macros' pin escapes, the hold buffers on their
# inputs and its taps, and the selects' wires leave it over the macros on M6.
# As the bank channels, it is a soft blockage, which the legalizer and repairs
# may still fill with buffers.
set channel_x [expr {$way0_x + $row_width}]
set blockage [odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($channel_x + $data_channel) * $dbu)}] [expr {round(($core_bottom + $row_height) * $dbu)}]]
$blockage setSoft
