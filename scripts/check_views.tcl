# Hand-off views check

set design cmp_unit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set handoff $::env(VIEWS_HANDOFF)
set signoff_timing $::env(VIEWS_SIGNOFF)
set chain_file $::env(VIEWS_CHAINS)
set out $::env(VIEWS_OUT)
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}
if {[info exists ::env(FLOW_MACROS)]} {
  set macro_masters $::env(FLOW_MACROS)
}
set script_path [file normalize [info script]]
file mkdir $out
set failures 0

proc report_item {name ok detail} {
  global failures
  if {$ok} {
    puts "views: pass  $name: $detail"
  } else {
    puts "views: FAIL  $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc signed {value} {
  format %+.1f $value
}

# Read the block's ports from the netlist, buses split into bits
proc netlist_ports {path} {
  global design
  set text [read_text $path]
  set start [string first "module $design " $text]
  set end [string first "endmodule" $text $start]
  set ports {}
  foreach {match direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} [string range $text $start $end]] {
    if {$msb eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# Tell the port group from the name and direction
proc port_group {name direction} {
  set edge [expr {[string match l2_* $name] ? "L2" : "west"}]
  return "$edge ${direction}s"
}

set groups {{west inputs} {west outputs} {L2 inputs} {L2 outputs}}

# Budgets of the integration notes, max and min, by group
set budgets {{west inputs} {400 0} {west outputs} {400 0} {L2 inputs} {600 0} {L2 outputs} {550 0}}

# Read the kit's cells and macros at one corner
proc read_kit {corner} {
  global lib_dir macro_masters
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                   SIMPLE_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt C $corner] $group]
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

# Run a command and keep what the timer says
# Returns {error-or-empty messages}.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  return [list [expr {$failed ? $message : ""}] $text]
}

proc warning_lines {text} {
  regexp -all -inline -line {^.*(?:Warning|WARNING).*$} $text
}

# Link the block netlist on the kit's cells
proc link_block {corner} {
  global handoff design
  read_kit $corner
  lassign [captured {
    read_verilog $handoff/$design.v
    link_design $design
  }] error text
  return [list $error [warning_lines $text]]
}

# Read the sign-off slack records of one mode and corner
# Each record is {side role is_port slack_ps pin startpoint}.
proc signoff_slacks {mode corner} {
  global signoff_timing
  set records {}
  set path $signoff_timing/$mode/$corner/sta.tsv
  if {![file exists $path]} {
    return $records
  }
  foreach line [split [read_text $path] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack"} {
      lassign $fields kind side role is_port slack pin start
      lappend records [list $side $role $is_port [expr {$slack * 1000.0}] $pin $start]
    }
  }
  return $records
}

proc reference_pins {sdc_text} {
  lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text]
}

proc reference_name {clause} {
  regexp {\{([^\}]*)\}} $clause -> name
  return $name
}

# Drop the library from driving cells
# The writer names the library of the corner it ran at, which no other corner loads.
proc without_library {sdc_text} {
  regsub -all -line {^(set_driving_cell .*)-library \S+ } $sdc_text {\1} sdc_text
  return $sdc_text
}

# Item 1: the abstract, its pins and its supply pins under the bumps
proc check_abstract {} {
  global platform handoff design out
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $handoff/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    report_item abstract_outline 0 "no macro $design in $handoff/$design.lef"
    return
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  report_item abstract_outline [expr {[$master getType] eq "BLOCK"}] \
    [format "%.3f x %.3f um, class %s" $width $height [$master getType]]
  set report [open $out/abstract.rpt w]
  puts $report [format "Outline %.3f x %.3f um\n\nSignal pins\npin direction layer edge x0 y0 x1 y1" $width $height]

  # List the signal pins and their edges
  set lef_pins {}
  set supply {}
  set placement {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend supply [list $name [[$box getTechLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] x0 y0 x1 y1
        set edge inside
        if {$x0 < 0.001} {
          set edge west
        } elseif {$x1 > $width - 0.001} {
          set edge east
        } elseif {$y0 < 0.001} {
          set edge south
        } elseif {$y1 > $height - 0.001} {
          set edge north
        }
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer $edge]
        dict incr placement "$edge $layer"
        puts $report [format "%s %s %s %s %.3f %.3f %.3f %.3f" $name [string tolower [$mterm getIoType]] $layer $edge $x0 $y0 $x1 $y1]
      }
    }
    dict set lef_pins $name [list [string tolower [$mterm getIoType]] $shapes]
  }

  # Match the pins against the netlist ports
  set missing {}
  set wrong_direction {}
  set inside {}
  set ports [netlist_ports $handoff/$design.v]
  set port_names {}
  foreach port $ports {
    lassign $port name direction
    dict set port_names $name 1
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $lef_pins $name] lef_direction shapes
    if {$lef_direction ne $direction} {
      lappend wrong_direction "$name ($lef_direction)"
    }
    if {![llength $shapes] || "inside" in [lmap shape $shapes { lindex $shape 1 }]} {
      lappend inside $name
    }
  }
  set extra [lmap name [dict keys $lef_pins] { if {[dict exists $port_names $name]} continue; set name }]
  set spread [join [lmap {key count} $placement { format "%s %d" $key $count }] ", "]
  set problems {}
  foreach {label names} [list "without a LEF pin" $missing "in the LEF only" $extra \
                              "of the wrong direction" $wrong_direction "off the edges" $inside] {
    if {[llength $names]} {
      lappend problems "[llength $names] $label ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
    }
  }
  report_item abstract_pins [expr {![llength $problems]}] \
    "[dict size $lef_pins] signal pins for [llength $ports] netlist ports, $spread[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"

  # Set the bump array
  set bump_pitch 50.0
  set bump_first 25.0
  set bump_pad 16.0
  set bumps {}
  for {set column 0} {$bump_first + $column * $bump_pitch + $bump_pad / 2 <= $width} {incr column} {
    for {set row 0} {$bump_first + $row * $bump_pitch + $bump_pad / 2 <= $height} {incr row} {
      lappend bumps [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] \
        [expr {$bump_first + $column * $bump_pitch}] [expr {$bump_first + $row * $bump_pitch}]]
    }
  }

  # Place every supply shape under its bump
  # A shape lies under a bump when it overlaps the bump's pad with some area.
  puts $report "\nSupply pin shapes\nnet layer x0 y0 x1 y1 bump"
  set served {}
  set stray {}
  set crossed {}
  foreach shape $supply {
    lassign $shape net layer x0 y0 x1 y1
    set under {}
    foreach bump $bumps {
      lassign $bump rail x y
      set half [expr {$bump_pad / 2}]
      if {$x0 < $x + $half && $x1 > $x - $half && $y0 < $y + $half && $y1 > $y - $half} {
        lappend under $bump
      }
    }
    set where [join [lmap bump $under { format "%s (%g, %g)" {*}$bump }] ", "]
    puts $report [format "%s %s %.3f %.3f %.3f %.3f %s" $net $layer $x0 $y0 $x1 $y1 [expr {$where eq "" ? "none" : $where}]]
    if {![llength $under]} {
      lappend stray $shape
    }
    foreach bump $under {
      if {[lindex $bump 0] eq $net} {
        dict lappend served $bump $shape
      } else {
        lappend crossed "$net shape under the [lindex $bump 0] bump at ([lindex $bump 1], [lindex $bump 2])"
      }
    }
  }
  close $report
  puts [format "  %-4s %-11s %s" rail bump "supply shapes of its rail under its pad"]
  set bare 0
  foreach bump $bumps {
    lassign $bump rail x y
    set shapes [expr {[dict exists $served $bump] ? [dict get $served $bump] : {}}]
    if {![llength $shapes]} {
      incr bare
    }
    set listed [lmap shape $shapes { format "%s (%.3f %.3f %.3f %.3f)" [lindex $shape 1] {*}[lrange $shape 2 5] }]
    puts [format "  %-4s %-11s %s" $rail "([format %g $x], [format %g $y])" [expr {[llength $listed] ? [join $listed ", "] : "none"}]]
  }
  foreach shape [lrange $stray 0 3] {
    puts [format "  %-4s %-11s %s (%.3f %.3f %.3f %.3f)" [lindex $shape 0] "no bump" [lindex $shape 1] {*}[lrange $shape 2 5]]
  }
  if {[llength $stray] > 4} {
    puts "  ... [expr {[llength $stray] - 4}] more shapes under no bump, every shape in $out/abstract.rpt"
  }
  set detail "[llength $supply] supply shapes, [llength $bumps] bumps on the block, $bare bumps without a shape of their rail, [llength $stray] shapes under no bump"
  if {[llength $crossed]} {
    append detail ", [llength $crossed] under a bump of the other rail ([lindex $crossed 0])"
  }
  report_item abstract_supply [expr {$bare == 0 && ![llength $stray] && ![llength $crossed]}] $detail

  # Compare the abstract with another release's, where one is named
  # A grade that fits the same slot in the core must hand over the same
  # abstract, so the two files must match line for line. Obstructions on
  # implant layers are set aside and named: they follow the threshold flavours
  # that the block's cells use, and the top can place no cell over the block.
  if {[info exists ::env(VIEWS_LEF_REFERENCE)] && $::env(VIEWS_LEF_REFERENCE) ne ""} {
    set reference $::env(VIEWS_LEF_REFERENCE)
    if {![file exists $reference]} {
      report_item abstract_same 0 "no reference abstract $reference"
      return
    }
    lassign [without_implants [split [read_text $handoff/$design.lef] "\n"]] ours our_implants
    lassign [without_implants [split [read_text $reference] "\n"]] theirs their_implants
    set differ 0
    set first ""
    foreach index [lsearch -all -not -exact [lmap a $ours b $theirs { expr {$a eq $b} }] 1] {
      incr differ
      if {$first eq ""} {
        set first "line [expr {$index + 1}]: '[string range [lindex $ours $index] 0 60]' against '[string range [lindex $theirs $index] 0 60]'"
      }
    }
    report_item abstract_same [expr {$differ == 0}] \
      "[llength $ours] lines against [llength $theirs] in $reference, $differ differ[expr {$first ne "" ? ", first at $first" : ""}]; implant obstructions set aside: [join $our_implants {, }] against [join $their_implants {, }]"
  }
}

# Drop the obstructions on implant layers from an abstract's lines
# Returns the other lines and the implant layers that were obstructed.
proc without_implants {lines} {
  set tech [ord::get_db_tech]
  set kept {}
  set implants {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer [$tech findLayer $name]
      set skipping [expr {$layer ne "NULL" && [$layer getType] eq "IMPLANT"}]
      if {$skipping} {
        lappend implants $name
        continue
      }
    } elseif {$skipping && [regexp {^\s*RECT } $line]} {
      continue
    } else {
      set skipping 0
    }
    lappend kept $line
  }
  list $kept $implants
}

# Item 2, first part: the reference register's clock arrival, timed on the block's views
proc check_reference {corner} {
  global handoff design out signoff_timing
  lassign [link_block $corner] error warnings
  if {$error ne ""} {
    report_item reference_$corner 0 "the netlist does not link: $error"
    return
  }

  # Read the functional constraints and the corner's parasitics
  set sdc_text [without_library [read_text $handoff/${design}_func.sdc]]
  write_text $out/block_func_$corner.sdc $sdc_text
  lassign [captured { read_sdc $out/block_func_$corner.sdc }] error text
  if {$error ne ""} {
    report_item reference_$corner 0 "the functional constraints do not read: $error"
    return
  }
  lassign [captured { read_spef $handoff/${design}_$corner.spef }] error text
  if {$error ne ""} {
    report_item reference_$corner 0 "the parasitics do not read: $error"
    return
  }

  # Time the block and take the arrival at each reference pin
  # The port paths are never searched with -from here, because an input that gates the
  # clock ahead of its own reference pin keeps such a search from ending.
  sta::find_timing_paths -path_delay min_max -group_path_count 1
  set lines {}
  foreach clause [reference_pins $sdc_text] {
    set name [reference_name $clause]
    set vertex [lindex [[get_pins $name] vertices] 0]
    set late [ps [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    set early [ps [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    lappend lines [format "%s %.3f %.3f" $name $late $early]
  }
  write_text $out/reference_$corner.txt "[join $lines \n]\n"
  report_item reference_$corner [expr {[llength $lines] > 0}] \
    "clock arrival at the reference register (late, early): [join [lmap line $lines { format {%s %.1f, %.1f ps} {*}$line }] {; }]"

  # Compare the cells with those of the sign-off record
  # Physical cells stay out on both sides, since the netlist view leaves them out.
  set record $signoff_timing/func/$corner/sta.tsv
  if {![file exists $record]} {
    report_item signoff_match_$corner 0 "no sign-off record $record"
    return
  }
  set physical {^(TAPCELL|FILLER|FILLCELL|DECAP)}
  set signed_off {}
  foreach line [split [read_text $record] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "cell" && ![regexp $physical [lindex $fields 1]]} {
      foreach instance [lrange $fields 3 end] {
        dict set signed_off $instance [lindex $fields 1]
      }
    }
  }
  set seen 0
  set matched 0
  set example ""
  foreach instance [sta::network_leaf_instances] {
    set cell [[$instance cell] name]
    if {[regexp $physical $cell]} {
      continue
    }
    incr seen
    set name [get_full_name $instance]
    if {[dict exists $signed_off $name] && [dict get $signed_off $name] eq $cell} {
      incr matched
    } elseif {$example eq ""} {
      set example "$name ($cell)"
    }
  }
  set ours [expr {$seen - $matched}]
  set theirs [expr {[dict size $signed_off] - $matched}]
  report_item signoff_match_$corner [expr {$ours == 0 && $theirs == 0}] \
    "$seen cells in the netlist view, [dict size $signed_off] in the sign-off record, $ours not in the record or of another cell[expr {$example ne "" ? " (such as $example)" : ""}], $theirs in the record only"
}

# Item 2: the Liberty views at the top level

# Write the top-level constraints from the handed-over ones
# A budget counts from the clock at its reference register inside the block, which the
# top reaches only through the block's clock pin, so each delay is moved by the
# register's arrival: later for inputs, earlier for outputs. The block-wide 5% derates
# stay as the top's own, on cell and net delays. They reach the block's clock-to-output
# arcs, which the model writer leaves underated, and not its setup and hold arcs,
# which already carry the block's derates. The SRAM derates name cells that only the
# block has, so they stay behind.
proc top_constraints {sdc_text offsets sdc_path} {
  set lines {}
  set dropped 0
  foreach line [split [without_library $sdc_text] "\n"] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> kind value rest]} {
      set clause ""
      regexp {\-reference_pin \[get_pins \{[^\}]*\}\]} $rest clause
      if {$clause ne ""} {
        set rest [string map [list "$clause " ""] $rest]
        set side [expr {[regexp {(^|\s)-min(\s|$)} $rest] ? "min" : "max"}]
        lassign [dict get $offsets [reference_name $clause]] late early
        set shift [expr {$side eq "max" ? $late : $early}]
        set value [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
      }
      lappend lines [format "set_%s_delay %.4f %s" $kind $value $rest]
    } elseif {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      lappend lines $line
    } elseif {[regexp {^set_timing_derate } $line]} {
      incr dropped
    } elseif {![regexp {^current_design} $line]} {
      lappend lines $line
    }
  }
  write_text $sdc_path "[join $lines \n]\n"
  return $dropped
}

# Link the wrapper on one Liberty view of the block and time its ports
# Returns a dict: the view's warnings, the clock ports, the ports of each group, and by
# group and side the worst slack and the stated figure, each with its port. The
# top-level constraints of the corner must be written first.
proc view_timing {corner library report_path} {
  global lib_dir handoff design out groups

  # Read the driver's library and the view
  suppress_msg 1212
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lassign [captured { read_liberty $library }] error text
  set view_warnings [llength [warning_lines $text]]
  if {$error ne ""} {
    error "the view does not read: $error"
  }
  lassign [captured {
    read_verilog $out/${design}_top.v
    link_design ${design}_top
  }] error text
  set link_warnings [warning_lines $text]
  if {$error ne "" || [llength $link_warnings]} {
    error "the wrapper does not link on the view: $error [lindex $link_warnings 0]"
  }
  lassign [captured { read_sdc $out/top_func_$corner.sdc }] error text
  if {$error ne "" || [llength [warning_lines $text]]} {
    error "the top-level constraints do not read: $error [lindex [warning_lines $text] 0]"
  }

  # Sort the ports with a budget into groups
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set budgeted {}
  foreach {match name} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]\s*$} \
                          [read_text $handoff/${design}_func.sdc]] {
    dict set budgeted $name 1
  }
  set members {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $budgeted $name] && $name ni $clock_ports} {
      dict lappend members [port_group $name [get_property $port direction]] $port
    }
  }

  # Take the slack, and the constraint or clock-to-output time that the view states
  # The clock-to-output time counts from the block's clock pin, so that the clock's
  # driving cell stays out of it.
  set clock_pin [lindex [[get_pins u_block/clk] vertices] 0]
  set model {}
  set stated {}
  set report [open $report_path w]
  puts $report "port side slack_ps stated_ps"
  foreach group $groups {
    if {![dict exists $members $group]} {
      continue
    }
    set inputs [string match *inputs $group]
    set ports [dict get $members $group]
    foreach side {max min} {
      set worst_slack {}
      set worst_stated {}
      foreach end [sta::find_timing_paths [expr {$inputs ? "-from" : "-to"}] $ports -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set slack [ps [$end slack]]
        if {$inputs} {
          set port [get_full_name [get_property $end startpoint]]
          set value [ps [$end margin]]
          set worse [expr {![llength $worst_stated] || $value > [lindex $worst_stated 0]}]
        } else {
          set port [get_full_name [$end pin]]
          set clock_arrival [[sta::vertex_worst_arrival_path_rf $clock_pin rise $side] arrival]
          set value [ps [expr {[$end data_arrival_time] - $clock_arrival}]]
          set worse [expr {![llength $worst_stated] || ($side eq "max" ? $value > [lindex $worst_stated 0] : $value < [lindex $worst_stated 0])}]
        }
        puts $report [format "%s %s %.2f %.2f" $port $side $slack $value]
        if {$worse} {
          set worst_stated [list $value $port]
        }
        if {![llength $worst_slack] || $slack < [lindex $worst_slack 0]} {
          set worst_slack [list $slack $port]
        }
      }
      dict set model $group $side $worst_slack
      dict set stated $group $side $worst_stated
    }
  }
  close $report
  dict create view_warnings $view_warnings clock_ports $clock_ports members $members model $model stated $stated
}

proc check_liberty {corner} {
  global handoff design out groups
  set judged [expr {$corner in {SS FF}}]
  set item liberty_$corner

  # Write the top-level constraints
  if {![file exists $out/reference_$corner.txt]} {
    report_item $item 0 "no clock arrival at the reference register, see reference_$corner"
    return
  }
  set offsets {}
  foreach line [split [read_text $out/reference_$corner.txt] "\n"] {
    if {[llength $line] == 3} {
      dict set offsets [lindex $line 0] [lrange $line 1 2]
    }
  }
  if {[catch {top_constraints [read_text $handoff/${design}_func.sdc] $offsets $out/top_func_$corner.sdc} dropped]} {
    report_item $item 0 "the top-level constraints cannot be written: $dropped"
    return
  }

  # Time the ports on the block's view
  if {[catch {view_timing $corner $handoff/${design}_$corner.lib $out/liberty_$corner.rpt} timing]} {
    report_item $item 0 $timing
    return
  }
  dict with timing {}
  write_text $out/stated_$corner.txt "$stated\n"

  # Take the block's own slacks from the sign-off record
  set block {}
  foreach record [signoff_slacks func $corner] {
    lassign $record side role is_port slack pin start
    if {$is_port} {
      set group [port_group $pin output]
    } elseif {![regexp {/} $start] && $start ni $clock_ports} {
      set group [port_group $start input]
    } else {
      continue
    }
    set port [expr {$is_port ? $pin : $start}]
    if {![dict exists $block $group $side] || $slack < [lindex [dict get $block $group $side] 0]} {
      dict set block $group $side [list $slack $port]
    }
  }

  # Compare group by group
  puts [format "  %-12s %6s %7s %7s %8s  %-25s  %-25s" group ports setup hold clk-out \
    "setup slack model/block" "hold slack model/block"]
  set findings {}
  set compared 0
  foreach group $groups {
    set inputs [string match *inputs $group]
    set row [format "  %-12s %6d" $group [llength [dict get $members $group]]]
    if {$inputs} {
      append row [format " %7.1f %7.1f %8s" [lindex [dict get $stated $group max] 0] [lindex [dict get $stated $group min] 0] -]
    } else {
      set c2o [dict get $stated $group [expr {$corner eq "FF" ? "min" : "max"}]]
      append row [format " %7s %7s %8.1f" - - [lindex $c2o 0]]
    }
    foreach side {max min} label {setup hold} {
      set ours [lindex [dict get $model $group $side] 0]
      if {![dict exists $block $group $side]} {
        append row [format "  %-25s" "[signed $ours] / no record"]
        continue
      }
      set theirs [lindex [dict get $block $group $side] 0]
      set difference [expr {$ours - $theirs}]
      incr compared
      set mark [expr {abs($difference) > 5.0 ? " !" : ""}]
      append row [format "  %-25s" "[signed $ours] / [signed $theirs]$mark"]
      if {$mark ne ""} {
        lappend findings "$group $label [signed $difference] ps ([lindex [dict get $model $group $side] 1] against [lindex [dict get $block $group $side] 1])"
      }
    }
    puts $row
  }
  puts "  (setup and hold: worst constraint at the input pins; clk-out: [expr {$corner eq "FF" ? "min" : "max"}] clock to output; slacks in ps, ! differs by more than 5 ps)"
  set detail "[llength $findings] of $compared group slacks differ from sign-off by more than 5 ps"
  if {[llength $findings]} {
    append detail ": [join $findings {; }]"
  }
  append detail "; view read with $view_warnings warnings, $dropped derates left to the view"
  if {$judged} {
    report_item $item [expr {![llength $findings] && $compared > 0}] $detail
  } else {
    puts "views: $item reported only: $detail"
  }
}

# Take one stated figure, empty where it is missing
proc stated_figure {stated group side} {
  if {[catch {lindex [dict get $stated $group $side] 0} value] || ![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Item 2, last part: the port timing against another release's views, where one is named
# A release that takes another's slot must ask no more of the core's clock tree. Input
# setup and hold and the late clock to output may each grow by the tolerance at most,
# and the early clock to output at FF may shrink by it at most. Both views are timed
# under the same top-level constraints, so that only the views differ.
proc check_timing_same {corner} {
  global design out groups
  set item timing_same_$corner
  set reference [expr {[info exists ::env(VIEWS_TIMING_REFERENCE)] ? $::env(VIEWS_TIMING_REFERENCE) : ""}]
  set tolerance [expr {[info exists ::env(VIEWS_TIMING_TOLERANCE)] ? $::env(VIEWS_TIMING_TOLERANCE) : 10}]
  set library $reference/${design}_$corner.lib
  if {$reference eq "" || ![file exists $library]} {
    report_item $item 0 "no reference view [expr {$reference eq "" ? "named" : $library}]"
    return
  }
  if {![string is double -strict $tolerance] || $tolerance < 0} {
    report_item $item 0 "the tolerance '$tolerance' is no number of ps"
    return
  }
  if {![file exists $out/stated_$corner.txt]} {
    report_item $item 0 "no port timing of the block's view, see liberty_$corner"
    return
  }
  set ours [read_text $out/stated_$corner.txt]

  # Time the ports on the reference view
  if {[catch {view_timing $corner $library $out/timing_same_$corner.rpt} timing]} {
    report_item $item 0 "reference view $library: $timing"
    return
  }
  set theirs [dict get $timing stated]

  # Compare figure by figure
  set late [expr {$corner eq "FF" ? "min" : "max"}]
  puts [format "  %-12s %-7s %7s %9s %7s  %s" group figure view reference change bound]
  set figures {}
  set outside {}
  set missing {}
  foreach group $groups {
    set checks {setup max 1 hold min 1}
    if {[string match *outputs $group]} {
      set checks [list clk-out $late [expr {$corner eq "FF" ? -1 : 1}]]
    }
    foreach {label side sign} $checks {
      set bound [format "%s %+g" [expr {$sign > 0 ? "<=" : ">="}] [expr {$sign * $tolerance}]]
      set value [stated_figure $ours $group $side]
      set base [stated_figure $theirs $group $side]
      if {$value eq "" || $base eq ""} {
        lappend missing "$group $label"
        puts [format "  %-12s %-7s %7s %9s %7s  %s" $group $label \
          [expr {$value eq "" ? "-" : [format %.1f $value]}] [expr {$base eq "" ? "-" : [format %.1f $base]}] - $bound]
        continue
      }
      set change [expr {$value - $base}]
      lappend figures [format "%s %s %.1f against %.1f (%s)" $group $label $value $base [signed $change]]
      set mark ""
      if {$sign * $change > $tolerance} {
        lappend outside "$group $label [signed $change] ps"
        set mark " !"
      }
      puts [format "  %-12s %-7s %7.1f %9.1f %7s  %s%s" $group $label $value $base [signed $change] $bound $mark]
    }
  }
  puts "  (stated figures in ps, view against $reference; ! outside the bound)"
  set output_bound [expr {$corner eq "FF" ? "no more than $tolerance ps earlier" : "no more than $tolerance ps later"}]
  set detail "[llength $outside] of [llength $figures] figures past their one-sided bounds (input setup and hold no more than\
    $tolerance ps later than the reference's, clock to output $output_bound): [join $figures {, }]"
  if {[llength $outside]} {
    append detail "; outside the bounds: [join $outside {, }]"
  }
  if {[llength $missing]} {
    append detail "; missing on one side: [join $missing {, }]"
  }
  report_item $item [expr {![llength $outside] && ![llength $missing] && [llength $figures]}] $detail
}

# Item 3: the handed-over constraints on the block netlist
proc check_sdc {mode corner} {
  global handoff design budgets
  set item sdc_${mode}_$corner
  lassign [link_block $corner] error warnings
  if {$error ne ""} {
    report_item $item 0 "the netlist does not link: $error"
    return
  }
  set sdc $handoff/${design}_$mode.sdc
  lassign [captured [list read_sdc $sdc]] error text
  set warnings [warning_lines $text]
  set unknown [lsearch -all -inline -regexp $warnings {not found}]

  # Compare the budgets with the integration notes
  set seen {}
  foreach {match kind value rest} [regexp -all -inline -line {^set_(input|output)_delay\s+(\S+)\s+(.*)$} [read_text $sdc]] {
    regexp {\[get_ports \{([^\}]*)\}\]\s*$} $rest -> port
    set side [expr {[regexp {(^|\s)-min(\s|$)} $rest] ? "min" : "max"}]
    dict set seen [port_group $port [expr {$kind eq "input" ? "input" : "output"}]] $side [format %g $value] 1
  }
  set wrong {}
  dict for {group expected} $budgets {
    foreach side {max min} want $expected {
      set found [expr {[dict exists $seen $group $side] ? [dict keys [dict get $seen $group $side]] : {none}}]
      if {$found ne [list $want]} {
        lappend wrong "$group $side [join $found /] (notes $want)"
      }
    }
  }
  set detail "[llength $warnings] warnings, [llength $unknown] about unknown objects"
  if {$error ne ""} {
    append detail ", stopped by an error: [string trim $error]"
  } elseif {[llength $unknown]} {
    append detail " ([string trim [lindex $unknown 0]])"
  }
  if {[llength $wrong]} {
    append detail "; budgets differ from the integration notes: [join $wrong {, }]"
  } else {
    append detail "; budgets as in the integration notes"
  }
  report_item $item [expr {$error eq "" && ![llength $unknown] && ![llength $wrong]}] $detail
}

# Item 4: the netlist and its scan chains

# Follow a net through buffers and inverters to the pins and ports it drives
proc scan_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::pin_direction $pin] ne "input"} {
      continue
    }
    set view [[[$pin instance] cell] liberty_cell]
    if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        lappend loads {*}[scan_loads [get_nets -of_objects $output]]
      }
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend loads $port
  }
  return $loads
}

proc check_netlist {} {
  global handoff design chain_file
  lassign [link_block SS] error warnings
  set bare 0
  set macros 0
  set count 0
  if {$error eq ""} {
    foreach instance [sta::network_leaf_instances] {
      incr count
      set view [[$instance cell] liberty_cell]
      if {$view eq "NULL"} {
        incr bare
      } elseif {[string match fake* [$view name]]} {
        incr macros
      }
    }
  }
  set missing [lsearch -all -inline -regexp $warnings {not found|black box}]
  report_item netlist_link [expr {$error eq "" && ![llength $missing] && $bare == 0}] \
    "$count cells, $macros macros, $bare without a model, [llength $warnings] warnings[expr {[llength $missing] ? " ([string trim [lindex $missing 0]])" : ""}][expr {$error ne "" ? ", error: $error" : ""}]"
  if {$error ne ""} {
    return
  }

  # Read the chain list
  set listed {}
  foreach line [split [read_text $chain_file] "\n"] {
    if {[string match #* $line] || [llength $line] != 3} {
      continue
    }
    lassign $line chain position name
    dict lappend listed $chain $name
  }

  # Trace each chain from its scan input
  set problems {}
  puts [format "  %-5s %7s %7s  %s" chain netlist listed result]
  foreach chain [lsort -integer [dict keys $listed]] {
    set expected [dict get $listed $chain]
    set traced {}
    set ended 0
    set stop ""
    set net [[[sta::find_pin "scan_in\[$chain\]"] term] net]
    while {[llength $traced] <= [llength $expected] + 1} {
      set next {}
      foreach load [scan_loads $net] {
        set name [get_full_name $load]
        if {$name eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {[string match */SI $name] && [string match SDFH* [[[$load instance] cell] name]]} {
          lappend next [$load instance]
        }
      }
      if {$ended || [llength $next] != 1} {
        if {!$ended} {
          set stop "[llength $next] scan inputs after [llength $traced] flops"
        }
        break
      }
      set flop [lindex $next 0]
      lappend traced [get_full_name $flop]
      set output [get_pins -of_objects $flop -filter "direction == output"]
      set net [get_nets -of_objects $output]
    }
    set result "same order"
    if {!$ended} {
      set result "broken: $stop"
    } elseif {$traced ne $expected} {
      set position 0
      while {[lindex $traced $position] eq [lindex $expected $position]} {
        incr position
      }
      set result "differs from position $position ([lindex $traced $position] in the netlist, [lindex $expected $position] listed)"
    }
    if {$result ne "same order"} {
      lappend problems "chain $chain $result"
    }
    puts [format "  %-5s %7d %7d  %s" $chain [llength $traced] [llength $expected] $result]
  }
  report_item scan_chains [expr {![llength $problems] && [dict size $listed] > 0}] \
    "[dict size $listed] chains traced from scan_in to scan_out against $chain_file[expr {[llength $problems] ? ": [join $problems {; }]" : ", lengths and order match"}]"
}

# Sessions

# Write the top-level wrapper
proc write_wrapper {path} {
  global handoff design
  set ports [netlist_ports $handoff/$design.v]
  set declared {}
  set buses {}
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      if {![dict exists $declared $base]} {
        dict set declared $base $direction
      }
    } else {
      dict set declared $name $direction
    }
  }
  set lines [list "module ${design}_top ([join [dict keys $declared] {, }]);"]
  foreach {name direction} $declared {
    if {[dict exists $buses $name]} {
      set bits [dict get $buses $name]
      lappend lines "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      lappend lines "  $direction $name;"
    }
  }
  lappend lines "  $design u_block ([join [lmap name [dict keys $declared] { format ".%s(%s)" $name $name }] {, }]);"
  lappend lines "endmodule"
  write_text $path "[join $lines \n]\n"
}

# Start a step in its own session and collect its output
proc start_step {step} {
  global script_path out running started
  set tool [expr {$step eq "abstract" ? $::env(VIEWS_OPENROAD) : $::env(VIEWS_STA)}]
  set ::env(VIEWS_STEP) $step
  set channel [open "|$tool -no_init -no_splash -threads 1 -exit $script_path 2>@1" r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list collect_step $step $channel]
  set started($step) [clock seconds]
  incr running
}

proc collect_step {step channel} {
  global output running started out
  append output($step) [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  write_text $out/$step.log $output($step)
  set lines [regexp -all -inline -line {^(?:views: |  ).*$} $output($step)]
  if {![llength [lsearch -all -inline -regexp $lines {^views: (pass|FAIL|\S+ reported only)}]]} {
    lappend lines "views: FAIL  $step: the session ended without a result, see $out/$step.log"
  } elseif {$status && ![llength [lsearch -all -inline -regexp $lines {^views: FAIL}]]} {
    lappend lines "views: FAIL  $step: the session failed, see $out/$step.log"
  }
  set output($step) [join $lines "\n"]
  puts "views: $step finished in [expr {[clock seconds] - $started($step)}] s"
  puts $output($step)
  flush stdout
  incr running -1
  launch_waiting
}

proc launch_waiting {} {
  global waiting running jobs
  while {$running < $jobs && [llength $waiting]} {
    set waiting [lassign $waiting step]
    start_step $step
  }
  if {$running == 0} {
    set ::phase_done 1
  }
}

proc run_steps {steps} {
  global waiting running
  set waiting $steps
  set running 0
  if {![llength $steps]} {
    return
  }
  launch_waiting
  vwait ::phase_done
}

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
switch -regexp -matchvar match -- $step {
  {^abstract$} { check_abstract }
  {^reference_(\w+)$} { check_reference [lindex $match 1] }
  {^liberty_(\w+)$} { check_liberty [lindex $match 1] }
  {^timing_same_(\w+)$} { check_timing_same [lindex $match 1] }
  {^sdc_(\w+)_(\w+)$} { check_sdc [lindex $match 1] [lindex $match 2] }
  {^netlist$} { check_netlist }
  {^$} {
    # Choose the steps, each with the reference timing it needs
    set corners {SS FF TT}
    set chosen [expr {[info exists ::env(VIEWS_STEPS)] ? $::env(VIEWS_STEPS) :
      [concat abstract netlist [lmap corner $corners { format liberty_%s $corner }] \
        sdc_func_SS sdc_func_FF sdc_shift_SS sdc_shift_FF]}]
    set timing_reference [expr {[info exists ::env(VIEWS_TIMING_REFERENCE)] && $::env(VIEWS_TIMING_REFERENCE) ne ""}]
    set first {}
    set second {}
    set third {}
    foreach name $chosen {
      if {[regexp {^liberty_(\w+)$} $name -> corner]} {
        set first [linsert $first 0 reference_$corner]
        lappend second $name
        if {$timing_reference && $corner in {SS FF} && "timing_same_$corner" ni $chosen} {
          lappend third timing_same_$corner
        }
      } elseif {[string match timing_same_* $name]} {
        lappend third $name
      } else {
        lappend first $name
      }
    }
    foreach {name default} {VIEWS_STA sta VIEWS_OPENROAD openroad VIEWS_JOBS 4} {
      if {![info exists ::env($name)]} {
        set ::env($name) $default
      }
    }
    set jobs $::env(VIEWS_JOBS)
    puts "views: checking $handoff as an integrator, results in $out"
    write_wrapper $out/${design}_top.v
    file delete {*}[glob -nocomplain $out/stated_*.txt]
    run_steps $first
    run_steps $second
    run_steps $third

    # Sum up
    set passed {}
    set failed {}
    foreach name [concat $first $second $third] {
      foreach line [split $output($name) "\n"] {
        if {[regexp {^views: pass  ([^:]+):} $line -> item]} {
          lappend passed $item
        } elseif {[regexp {^views: FAIL  ([^:]+):} $line -> item]} {
          lappend failed $item
        }
      }
    }
    puts "views: summary: [llength $passed] passed, [llength $failed] failed[expr {[llength $failed] ? " ([join $failed {, }])" : ""}]"
    exit [expr {[llength $failed] ? 1 : 0}]
  }
  default {
    puts "views: FAIL  $step: unknown step"
    incr failures
  }
}
finish
