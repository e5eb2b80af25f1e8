set from_stage 3_3_dplace
source flow/load.tcl

# NETLIST
write_verilog $build/3_5_placed.v
