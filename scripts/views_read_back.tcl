# LIBRARIES
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}

# TIMING MODEL
# The model's pins, and the arcs from its clock as the timer holds them, on an instance of it in a
# wrapper. The library is named as its file.
if {[info exists ::env(READ_MODEL)]} {
  read_liberty $::env(READ_MODEL)
  set library [file rootname [file tail $::env(READ_MODEL)]]
  foreach pin [get_lib_pins $library/$::env(READ_TOP)/*] {
    puts "model $library pin [get_name $pin] [get_property $pin direction]"
  }
  read_verilog $::env(READ_WRAPPER)
  link_design $::env(READ_WRAPPER_TOP)
  set instance [get_cells -filter "ref_name == $::env(READ_TOP)" *]
  set clock [get_pins -of_objects $instance -filter "lib_pin_name == clk"]
  foreach pin [get_pins -of_objects $instance] {
    foreach edge [get_timing_edges -from $clock -to $pin] {
      regexp {^\S+ -> (\S+) (.*)$} [get_property $edge full_name] -> to role
      puts "model $library arc [lindex [split $to /] end] $role"
    }
  }
  puts "read back: model done"
  exit 0
}

# DESIGN
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
puts "read back: linked"
if {[info exists ::env(READ_SPEF)]} {
  read_spef $::env(READ_SPEF)
}

# CONSTRAINTS
puts "read back: constraints begin"
read_sdc $::env(READ_SDC)
puts "read back: constraints end"

# CHECKS
puts "read back: check_setup begin"
check_setup -verbose
puts "read back: check_setup end"

foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
report_checks -from [all_inputs -no_clocks] -format end -group_path_count 5
report_checks -to [all_outputs] -format end -group_path_count 5
report_checks -path_delay min -from [all_inputs -no_clocks] -format end -group_path_count 5
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 5
puts "read back: done"
