set from_stage 2_3_pins
source flow/load.tcl

source flow/pdn.tcl

# Every supply pin of every instance must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_pdn
