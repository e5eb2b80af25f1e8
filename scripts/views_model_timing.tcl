# LIBRARIES
# The kit's libraries of the corner come first, so that the constraints find the cells they name.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_MODEL)

# DESIGN
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

# CONSTRAINTS
read_sdc $::env(VIEW_SDC)

# PORT TIMING
source scripts/views_port_timing.tcl
write_port_timing $::env(VIEW_RECORD) $::env(VIEW_SLEW)
puts "model port timing written: $::env(VIEW_RECORD)"
