set corners {slow SLOW_LIBS fast FAST_LIBS}
set from_stage 5_3_trim
source flow/load.tcl

set ::clock_tree_built 1

# The constraints set the port budgets from the clock's mean arrival when they are read. Release
# 2.1 reads them before the extracted wires (EXTRACTED_BUDGETS = 0). Sign-off reads the wires
# first, and so do these stages with EXTRACTED_BUDGETS = 1.
if {$::env(EXTRACTED_BUDGETS)} {
  read_spef $build/5_3_trim.spef
}
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
if {!$::env(EXTRACTED_BUDGETS)} {
  read_spef $build/5_3_trim.spef
}
set_dont_use $::env(LAYOUT_DONT_USE)

# SETUP BY THRESHOLD
# Endpoints within the margin of the clock on the extracted wires take low-threshold cells of
# the same footprint. A swap keeps every cell's place and every wire, so the route stands and
# only the GDS changes.
set margin 45
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  dict set places $inst [$inst getLocation]
}
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin

# The swap may neither add, move nor resize a cell.
set swapped {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    error "the setup swap added [$inst getName]"
  }
  if {[$inst getLocation] ne [dict get $places $inst]} {
    error "the setup swap moved [$inst getName]"
  }
  set old [dict get $masters $inst]
  set new [[$inst getMaster] getName]
  if {$new ne $old} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $new {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $old {}]} {
      error "the setup swap resized [$inst getName] from $old to $new"
    }
    lappend swapped "[$inst getName] $old $new"
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the setup swap removed cells"
}

set out [open $build/reports/5_4_setup.txt w]
puts $out [format "setup at SS: %.1f ps before, %.1f ps after (margin %s ps)" \
  $setup_before [sta::worst_slack -max -corner slow] $margin]
puts $out [format "hold at FF: %.1f ps before, %.1f ps after" \
  $hold_before [sta::worst_slack -min -corner fast]]
puts $out "[llength $swapped] cells swapped to another threshold"
foreach line $swapped {
  puts $out $line
}
close $out
puts "setup swap: [llength $swapped] cells"

save_stage 5_4_setup
