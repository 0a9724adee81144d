# Final database

source flow/setup.tcl
load_stage 5_eco
set block [ord::get_db_block]

# Connect every supply pin
global_connect

# Check that the rows are full and every cell is placed
set fill 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr fill
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "final: [llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
}
if {$fill == 0} {
  error "final: the rows hold no fill or decap cells"
}
check_placement -verbose
puts "final: [llength [$block getInsts]] instances, $fill of them fill and decap"

# Check antennas and write the views of the layout
check_antennas
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
puts "final: wrote $results/final.odb, final.def and final.v"
