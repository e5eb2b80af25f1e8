# LAYOUT AND LIBRARIES
# One corner a session, from GATE_CORNER, so that no corner's delays mix with another's.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner $::env(GATE_CORNER)
foreach lib [concat $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# The layout, constraints, wires and report come from GATE_DEF, GATE_SDC, GATE_SPEF and
# GATE_REPORT. A layout without extracted wires is timed without wires.
read_def $::env(GATE_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
if {$::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
}
source flow/macro_clocks.tcl

# GATES
# Every gate between the tree and a macro clock pin, found from the pins up.
set gates {}
dict for {inst iterms} [branch_ends] {
  if {![[$inst getMaster] isBlock]} { lappend gates {*}[gates_from $inst] }
}
set out [open $::env(GATE_REPORT) w]
if {![llength $gates]} {
  puts $out "FAIL no macro clock pin of $::env(GATE_DEF) is driven by a clock gate"
  close $out
  exit 1
}

# SLACK AT EACH ENABLE
# An enable that no path times is a failure, not a pass.
set mode [file rootname [file tail $::env(GATE_SDC)]]
puts $out [format "%-44s %-20s %-6s %-6s %12s %12s" gate cell mode corner "setup (ps)" "hold (ps)"]
set untimed {}
foreach gate [lsort -unique $gates] {
  set pin [get_pins [$gate getName]/ENA]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set cell [regsub {_ASAP7_75t_} [[$gate getMaster] getName] .]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    lappend untimed [$gate getName]
    puts $out [format "%-44s %-20s %-6s %-6s %12s %12s" [$gate getName] $cell $mode $corner untimed untimed]
    continue
  }
  puts $out [format "%-44s %-20s %-6s %-6s %12.1f %12.1f" [$gate getName] $cell $mode $corner $setup $hold]
}
if {[llength $untimed]} {
  puts $out "FAIL untimed enables: $untimed"
}
close $out
exit [expr {[llength $untimed] > 0}]
