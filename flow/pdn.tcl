# Power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# List the bumps on the die
# Bumps stand on a 50 um checkerboard from (25, 25), VDD first. A bump feeds the
# grid only if its 16 um pad lies wholly on the die.
set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0
set die [$block getDieArea]
set die_width_um [expr {double([$die xMax]) / $dbu}]
set die_height_um [expr {double([$die yMax]) / $dbu}]
set bumps {}
for {set column 0} {$bump_first + $column * $bump_pitch + $bump_pad / 2 <= $die_width_um} {incr column} {
  for {set row 0} {$bump_first + $row * $bump_pitch + $bump_pad / 2 <= $die_height_um} {incr row} {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $rail [expr {$bump_first + $column * $bump_pitch}] [expr {$bump_first + $row * $bump_pitch}]]
  }
}
puts "pdn: [llength $bumps] bumps on the die"

# Define the core grid
# M1 and M2 rails, M5 straps across them and over the macros, M6 and M7 straps
# that leave most signal tracks free over the channels, and an M8 and M9 mesh
# of VDD and VSS pairs. A pair runs under every bump row and column, and seven
# more pairs run between them.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.16

# Centre the pairs on the bump lines
# The east third of the die holds most of the macro current and no bump, so
# the mesh carries it sideways. M8 straps may be at most 2 um wide, so the
# rails alternate at the spacing rule's 1 um plus margin, which covers two
# thirds of both layers and puts two or three straps of each rail under a pad. The offset of a strap
# set places the centre of its first strap.
set pair_width 2.0
set pair_gap 1.125
set pair_pitch [expr {$bump_pitch / 8}]
set pair_offset [expr {$bump_first - ($pair_gap + $pair_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $pair_width -spacing $pair_gap -pitch $pair_pitch \
  -offset [expr {$pair_offset - $margin}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_gap -pitch $pair_pitch \
  -offset [expr {$pair_offset - $margin}] -starts_with POWER -extend_to_boundary

# Connect the layers
# The M6-M7 and M8-M9 cut pitches keep the via arrays apart as far as the
# deck's spacing rules ask, which the default arrays are not.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define the macro grids
# M5 straps cross the macros' M4 supply pins. The offset counts from the edge
# of the halo, so the outer straps stay 0.54 um inside the macro and clear of
# the signal pins along its edge.
set macro_halo 0.54
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -voltage_domains Core
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset [expr {$macro_halo + 0.54}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Put the supply pins where the bumps land
# The grid is fed only at the bumps, so each rail's pins are the M9 straps of
# that rail under each 16 um pad, clipped to the pad. The thin pins that the
# grid left at the die edges are removed, since nothing can connect there.
set m9 [[ord::get_db_tech] findLayer M9]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set supply_pins 0
foreach bump $bumps {
  lassign $bump rail x y
  set pad_x0 [expr {round(($x - $bump_pad / 2) * $dbu)}]
  set pad_x1 [expr {round(($x + $bump_pad / 2) * $dbu)}]
  set pad_y0 [expr {round(($y - $bump_pad / 2) * $dbu)}]
  set pad_y1 [expr {round(($y + $bump_pad / 2) * $dbu)}]
  set found 0
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      if {[$box xMin] < $pad_x0 || [$box xMax] > $pad_x1 || [$box yMax] <= $pad_y0 || [$box yMin] >= $pad_y1} {
        continue
      }
      set bpin [odb::dbBPin_create [$block findBTerm $rail]]
      odb::dbBox_create $bpin $m9 [$box xMin] [expr {max([$box yMin], $pad_y0)}] [$box xMax] [expr {min([$box yMax], $pad_y1)}]
      $bpin setPlacementStatus FIRM
      incr supply_pins
      set found 1
    }
  }
  if {!$found} {
    error "pdn: no $rail strap on M9 under the bump at ($x, $y)"
  }
}
puts "pdn: $supply_pins supply pin shapes on M9 under [llength $bumps] bumps"
