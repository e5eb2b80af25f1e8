set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]]
set from_stage 6_1_fill
set ::env(SDC) $::env(VIEW_SDC)
source flow/load.tcl

# WIRES
read_spef -corner $corner $::env(VIEW_SPEF)

# CONSTRAINTS
# Read again with the tree left unmarked, so that no budget takes a reference pin and every port
# counts from the clk port, as the model's arcs do.
read_sdc $::env(SDC)

# PORT TIMING
source scripts/views_port_timing.tcl
write_port_timing $::env(VIEW_RECORD) $::env(VIEW_SLEW)
puts "block port timing written: $::env(VIEW_RECORD)"
