# gatesyn script: synth.tcl NETLIST REPORT_DIR TOP SDC FILES..
lassign $argv netlist reports top sdc
set sources [lrange $argv 4 end]

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first, because the first library sets the time unit (ps) and the SRAM views are in ns.
read_liberty {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# DESIGN
set options {}
foreach folder $::env(RTL_INCLUDES) {
  lappend options -include $folder
}
foreach define $::env(RTL_DEFINES) {
  lappend options -define $define
}
read_rtl -top $top {*}$options {*}$sources

# Registers pair by name with the RTL, so that the netlist checks can follow every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit under the top stays a module, so that cells and area can be told by unit.
set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/synth_stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
