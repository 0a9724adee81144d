# ECO 2 on release 1.3's final database: the connections of a metal-only fix
#
# Reads the fix's list (ECO_FIX: one line a pin, INSTANCE PIN NET; NET "-"
# leaves the pin open), clears dont_touch on exactly the spares that it names
# and on the tie nets that their pins leave, makes the connections, and
# destroys the wires of every net that gained or lost a pin. No cell is
# created, removed, sized or moved, and nothing is placed or legalized.
# Writes the connected layout as a database and a DEF (its touched nets
# without wires) and the names of the touched nets, which flow/eco2_route.tcl
# routes.

source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set results $::env(FLOW_RESULTS)

# Name an instance as the database writes it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name in the start layout"
  }
  return $inst
}

# Note every instance's master, place and orientation before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco2: start layout has [dict size $before] instances and [llength [$block getNets]] nets"

# Read the list
set fix {}
set file [open $::env(ECO_FIX)]
set line_no 0
while {[gets $file line] >= 0} {
  incr line_no
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco2: line $line_no of the list is not INSTANCE PIN NET: $line"
  }
  lappend fix $line
}
close $file
if {[llength $fix] == 0} {
  error "eco2: the list names no pin"
}
puts "eco2: the list names [llength $fix] pins"

# Check each pin, and note the spares and tie nets that the list touches
set spares {}
set tie_nets {}
set touched {}
foreach entry $fix {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $name has no pin $pin"
  }
  if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
    error "eco2: $name/$pin is a supply pin"
  }
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    # A spare's tie net: the net of a tie cell's output
    foreach other [$old getITerms] {
      if {[string match TIE* [[[$other getInst] getMaster] getName]] && [$other isOutputSignal]} {
        dict set tie_nets [$old getName] $old
      }
    }
  }
}

# Clear dont_touch on exactly the named spares and their tie nets
foreach name [lsort [dict keys $spares]] {
  set inst [dict get $spares $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "eco2: dont_touch cleared on $name"
  }
}
foreach name [lsort [dict keys $tie_nets]] {
  set net [dict get $tie_nets $name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    puts "eco2: dont_touch cleared on net $name"
  }
}

# Make the connections
set created {}
foreach entry $fix {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    error "eco2: $name/$pin is on net [$old getName], which is dont_touch and not a tie net of a named spare"
  }
  if {[$inst isDoNotTouch]} {
    error "eco2: $name is dont_touch and not a spare"
  }
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$net_name eq "-"} {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    puts "eco2: $name/$pin leaves $old_name and stays open"
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
  }
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    error "eco2: $name/$pin is already on $net_name"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
  puts "eco2: $name/$pin from $old_name to $net_name"
}
puts "eco2: created [dict size $created] nets: [lsort [dict keys $created]]"

# Every touched net must keep one driver, and no load may be left alone
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "eco2: net $net_name has $drivers drivers after the change"
  }
  puts "eco2: net $net_name: 1 driver, $loads loads"
}

# Destroy the wires of every touched net
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}
puts "eco2: touched nets [dict size $touched]: [lsort [dict keys $touched]]"

# Nothing placed may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco2: instance $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco2: instance $name changed master, place or orientation"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco2: instances were removed"
}
puts "eco2: [dict size $before] instances, each with its master, place and orientation"

set out [open $results/eco2_nets.txt w]
puts $out "# Nets that ECO 2 touched, routed by flow/eco2_route.tcl (written by flow/eco2.tcl)"
foreach net_name [lsort [dict keys $touched]] {
  puts $out $net_name
}
close $out
write_db $results/eco2_connected.odb
write_def $results/eco2_connected.def
puts "eco2: wrote $results/eco2_connected.odb, eco2_connected.def and eco2_nets.txt"
