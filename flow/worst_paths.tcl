set corner $::env(WORST_CORNER)
set corners [list $corner [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]]
set from_stage 6_1_fill
set ::env(SDC) constraints/$::env(WORST_MODE).sdc
source flow/load.tcl

# WIRES
read_spef -corner $corner $::env(WORST_SPEF)

# CONSTRAINTS
# Read again behind the tree, so that port budgets count from the mean clock arrival and the
# mode's case analysis stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The layout tool's own timer settings that sign-off's timer lacks stand in a hook.
run_hook worst_paths

# PATHS
set delay [dict get {setup max hold min} $::env(WORST_CHECK)]
report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 2 > $::env(WORST_REPORT)
