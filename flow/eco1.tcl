set corners {slow SLOW_LIBS fast FAST_LIBS}
set from_stage 6_0_base
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build/6_0_base.spef

# ECO 1: SCAN SHIFT CLOSES THE MACRO CLOCK GATES
# Each macro clock gate's enable becomes NOR(enable register's QN, scan_en) from a spare NOR2,
# in place of the inverter of QN that drives it in the base. The macro's own enable pins keep
# that inverter. The fix is wired in metal alone: no cell is added, moved or resized, and the
# new wires stay on M2 to M5 so that M6 and up and the vias above M5 keep the base's masks.
set eco_layers M2-M5
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

# MACRO CLOCK GATES
# Found from the macro clock pins, whose nets each gate drives alone.
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend gates [$driver getInst]
  }
}
set gates [lsort -unique $gates]

# SCAN ENABLE NETS
# Every net of the scan_en tree that carries it true, through buffers and inverter pairs.
set scan_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  if {!$inverted} { lappend scan_nets $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName] kind]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
  }
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Highest routing layer of a net's wire, 0 for none.
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> number] && $number > $top} {
      set top $number
    }
  }
  return $top
}

# EDITS
# Each gate takes the nearest spare NOR2 that is still free. The old enable net loses the gate's
# pin, the cluster's tie net loses the NOR2's pins, and the QN and scan_en nets gain one. All of
# them keep their wires, and the router cuts and adds only what the new pins need.
global_route -start_incremental
set changed {}
set table {}
foreach gate $gates {
  set enable_pin [$gate findITerm ENA]
  set enable_net [$enable_pin getNet]
  set driver [$enable_net getFirstOutput]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
    error "[$gate getName]/ENA is not driven by an inverter of its enable register"
  }
  set qn_net [[[$driver getInst] findITerm A] getNet]
  set gate_xy [iterm_xy $enable_pin]

  set spare ""
  set best inf
  foreach inst [$block getInsts] {
    if {![string match spare_c*_nor2 [$inst getName]]} continue
    if {[[[$inst findITerm A] getNet] getName] ne [regsub {_nor2$} [$inst getName] _low]} continue
    set far [distance [iterm_xy [$inst findITerm Y]] $gate_xy]
    if {$far < $best} {
      set best $far
      set spare $inst
    }
  }
  if {$spare eq ""} { error "no free spare NOR2 for [$gate getName]" }
  set spare_xy [iterm_xy [$spare findITerm Y]]

  set scan_net ""
  set best inf
  foreach net $scan_nets {
    foreach iterm [$net getITerms] {
      set far [distance [iterm_xy $iterm] $spare_xy]
      if {$far < $best} {
        set best $far
        set scan_net $net
      }
    }
  }

  # The flow holds the gates, the spares and some of these nets dont_touch; each keeps its mark.
  set tie_net [[$spare findITerm A] getNet]
  set new_net [odb::dbNet_create $block [regsub {u_icg$} [$gate getName] eco1_enable]]
  set held {}
  foreach object [list $gate $spare $tie_net $qn_net $scan_net $enable_net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  foreach {pin net} [list A $qn_net B $scan_net] {
    [$spare findITerm $pin] disconnect
    [$spare findITerm $pin] connect $net
  }
  [$spare findITerm Y] connect $new_net
  $enable_pin disconnect
  $enable_pin connect $new_net
  foreach object $held {
    $object setDoNotTouch 1
  }

  lappend table [list [$gate getName] [$spare getName] [$qn_net getName] [$scan_net getName] \
    [$enable_net getName] M[top_layer $enable_net] [$tie_net getName] M[top_layer $tie_net]]
  lappend changed $qn_net $scan_net $new_net $enable_net $tie_net
}

# ROUTING
# New wire keeps to M2 to M5. A net that the base routed above M5 is left free, since a layer
# range below its wire would have it routed anew.
set changed [lsort -unique $changed]
set low [lmap net $changed { if {[top_layer $net] <= 5} { $net getName } else continue }]
set_net_routing -layers $eco_layers [get_nets $low]
global_route -end_incremental
detailed_route -output_drc $build/reports/7_1_drc.rpt -verbose 1

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_1_fill.spef
read_spef $build/6_1_fill.spef

# REPORT
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $build/reports/7_1_eco.txt w]
puts $out [format "setup at SS: %.1f ps before, %.1f ps after" $setup_before [sta::worst_slack -max -corner slow]]
puts $out [format "hold at FF: %.1f ps before, %.1f ps after" $hold_before [sta::worst_slack -min -corner fast]]
puts $out ""
puts $out "gate | spare | QN net | scan_en net | old enable net (top layer before) | tie net (top layer before)"
foreach row $table {
  lassign $row gate spare qn scan enable enable_top tie tie_top
  puts $out "$gate | $spare | $qn | $scan | $enable ($enable_top) | $tie ($tie_top)"
}
puts $out ""
puts $out "net | wire length (um) by layer"
foreach net $changed {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + [$shape getLength] / double($units)}]
    }
  }
  set text [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format "%s %.2f" $layer $length }]
  puts $out "[$net getName] | [join $text {, }]"
}
close $out

save_stage 6_1_fill
write_def $build/6_final.def
write_verilog $build/6_final.v
