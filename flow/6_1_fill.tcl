set from_stage 5_5_hold
source flow/load.tcl

# FILL
# Every gap in the rows takes a filler cell of the threshold of its neighbours, and the taps
# stay. Decap cells are left out, because their M1 can break spacing to the wires that are
# already routed.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

save_stage 6_1_fill
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_1_fill.spef
