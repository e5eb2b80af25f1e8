set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]]
set from_stage 6_1_fill
set ::env(SDC) $::env(VIEW_SDC)
source flow/load.tcl

# WIRES
read_spef -corner $corner $::env(VIEW_SPEF)

# CONSTRAINTS
# Read again, because the layout's loader frees the scan enable.
read_sdc $::env(SDC)

# PORT SLACKS
set record [open $::env(VIEW_RECORD) w]
foreach port [get_ports *] {
  if {[get_full_name $port] eq "clk"} continue
  puts $record "slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $record
puts "port slacks written: $::env(VIEW_RECORD)"
