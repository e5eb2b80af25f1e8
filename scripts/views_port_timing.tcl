# Port timing from the clk port in the session loaded, with every delay outside the block at zero,
# one slew at every input and the constraints' loads. Only slacks are written, because both
# timers give them for ports. A port without a path is written as none, because one of the
# timers gives such a port a slack of zero.
proc port_slacks {port edge direction} {
  set ends [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  with_output_to_variable text [list report_checks $ends $port -path_delay min_max -format end]
  if {[string first "No paths" $text] >= 0 || ![regexp {\(MET\)|\(VIOLATED\)} $text]} {
    return "none none"
  }
  return "[get_property $port slack_max_$edge] [get_property $port slack_min_$edge]"
}

proc write_port_timing {file slew} {
  set clock [get_clocks clk]
  set_propagated_clock $clock

  # The models leave the clock uncertainty out, because the top applies its own to every path.
  set_clock_uncertainty 0 $clock

  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output"]
  set_input_delay -clock clk 0 $inputs
  set_output_delay -clock clk 0 $outputs
  set_input_transition $slew [get_ports -filter "direction == input"]

  set record [open $file w]
  puts $record "period [get_property $clock period]"
  puts $record "slew $slew"
  foreach port $inputs {
    foreach edge {rise fall} {
      puts $record "input [get_full_name $port] $edge [port_slacks $port $edge input]"
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      puts $record "output [get_full_name $port] $edge [port_slacks $port $edge output]"
    }
  }
  close $record
}
