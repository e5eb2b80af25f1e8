# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# A stage that times several corners names them first, each with the variable that lists its
# libraries (corners {slow SLOW_LIBS fast FAST_LIBS}); the others read the slow corner alone.
if {[info exists corners]} {
  define_corners {*}[dict keys $corners]
  dict for {corner libs} $corners {
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# DESIGN
set build $::env(BUILD)
if {[info exists from_netlist]} {
  read_verilog $from_netlist
  link_design $::env(TOP)
} else {
  read_db $build/$from_stage.odb
}
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# CONSTRAINTS
read_sdc $::env(SDC)

# The flow leaves scan_en free, unlike the functional constraints, so that the shift paths
# into every SI pin get buffers and hold repair as well.
unset_case_analysis [get_ports scan_en]

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which the drop analysis needs; these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# New cells (buffers of repairs, scan flops) take their supply pins before each save.
proc save_stage {name} {
  global_connect
  write_db $::build/$name.odb
  write_def $::build/$name.def
  set ::stage $name
  run_hook stage_end
}

# Steps that belong to the layout tool itself (its own checks and reports) stand in hooks
# named after the stage.
proc run_hook {stage} {
  set hook [file join $::env(LAYOUT_HOOKS) $stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
