set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]]
set from_stage 6_1_fill
set ::env(SDC) $::env(VIEW_SDC)
source flow/load.tcl

# WIRES
# One extraction serves every corner, because the rules hold a single corner.
read_spef -corner $corner $::env(VIEW_SPEF)

# CONSTRAINTS
# Read again behind the tree, so that the clock is propagated and the mode's case analysis,
# which the layout's loader frees, holds again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING MODEL
write_timing_model -corner $corner -library_name $::env(VIEW_NAME)_$corner $::env(VIEWS)/$::env(VIEW_NAME)_$corner.lib
