set corner $::env(WORST_CORNER)
set corners [list $corner [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]]
set from_stage 6_1_fill

# The design loads with no constraints; they follow the wires.
set ::env(SDC) /dev/null
source flow/load.tcl

# WIRES
read_spef -corner $corner $::env(WORST_SPEF)

# CONSTRAINTS
# The mode's constraints as sign-off's timer resolved them for this corner (WORST_SDC), written
# in ns. The port budgets count from the register nearest the mean clock arrival, and the SDC
# helper picks another register in the layout tool than in sign-off's timer on the same wires:
# on release 3.0 at SS, u_canceller/term_count[7] (264.3 ps) against
# u_peak/candidate_above_near[3] (266.7 ps).
set_cmd_units -time ns
read_sdc $::env(WORST_SDC)
set_cmd_units -time ps

# The layout tool's own timer settings that sign-off's timer lacks stand in a hook.
run_hook worst_paths

# PATHS
set delay [dict get {setup max hold min} $::env(WORST_CHECK)]
report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 2 > $::env(WORST_REPORT)
