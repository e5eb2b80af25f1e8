set corners {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS}
set from_stage 3_3_dplace
source flow/load.tcl
source flow/macro_clocks.tcl
set scenes [dict keys $corners]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(LAYOUT_DONT_USE)

# PORT BUFFERS
# Every port that switches meets a buffer by its pin, so that what lies outside sees one known
# cell. The clock input is left to the tree's root buffer.
buffer_ports
detailed_placement

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the trunks run on M5, which has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
set detached [detach_macro_clocks]
dict for {inst pins} $detached {
  puts "clock pins taken off [$inst getName]: [lmap iterm [dict keys $pins] { [$iterm getMTerm] getName }]"
}

# CLOCK GATES
# The logic's clock gates stand in the tree's insertion path, and the RVT gate that the RTL
# names adds 35 to 45 ps at SS with a 40 ps edge at each level. Each takes the LVT cell of the
# same size and footprint before the tree is built.
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  }
}

# TREE
# LVT buffers, whose edges are sharper and earlier than RVT's at SS, with the root buffer by the
# clk pin. The tree's own skew stays within 40 ps, so that the SRAM offsets below fit inside the
# 80 ps window.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40

# SRAM BRANCHES
# Each macro is clocked 35 ps ahead of the registers that launch into it, for the 50 ps hold
# at its inputs, by a branch of buffers tapped from its own clock within 200 um to the clock
# pin of its gate.
set macro_offset 35.0
estimate_parasitics -placement
set branches [hang_macros $detached $scenes $macro_offset 200.0]
detailed_placement

# SCAN ORDER
source flow/scan_order.tcl
order_scan_chains $::env(SCAN_CHAINS)

# TIMING REPAIR
# The constraints count port budgets from the mean clock arrival once the tree is built, so
# they are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10 {*}$::env(HOLD_REPAIR_OPTIONS)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# MACRO CLOCK REPORT
set out [open $build/reports/4_1_macro_clocks.txt w]
puts $out [format "%-40s %-26s %-34s %s" "macro or gate" tap branch "offset (ps) by scene"]
dict for {inst branch} $branches {
  lassign $branch tap chain registers
  set iterms [dict keys [dict get $detached $inst]]
  set offsets [lmap {scene offset} [branch_offsets $iterms $registers $scenes] { format "%s %.1f" $scene $offset }]
  puts $out [format "%-40s %-26s %-34s %s" [$inst getName] $tap [join [lmap cell $chain { regsub {_ASAP7_75t_} $cell . }] " "] [join $offsets ", "]]
}
close $out

save_stage 4_1_cts
