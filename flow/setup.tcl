# Block setup

set design cmp_unit
set platform $::env(FLOW_HOME)/platforms/asap7
set results build/flow
if {[info exists ::env(FLOW_RESULTS)]} {
  set results $::env(FLOW_RESULTS)
}
file mkdir $results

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

# Read the slow corner for setup and the fast one for hold
define_corners SS FF
set lib_dir $platform/lib/NLDM
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                   SIMPLE_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list VT $vt C $corner] $group]
    }
  }
  # The SRAM views are typical only, so both corners share them
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Keep cells out of repair
# SLVT is freed only for timing repair after the clock tree, so that leakage stays low.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}

# Set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read a setting from the environment, with release 1.0's value as the default
# A build of another release (the 1.0 GHz grade) passes its settings this way.
proc flow_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Choose the flow constraints, and the functional ones for reports
set flow_sdc [flow_setting FLOW_SDC constraints/flow.sdc]
set func_sdc [flow_setting FLOW_FUNC_SDC constraints/func.sdc]

# Load and save stage databases
proc load_stage {name} {
  global results
  read_db $results/$name.odb
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  puts "flow: wrote $results/$name.odb, $name.def and $name.v"
}
