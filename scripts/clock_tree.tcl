# LIMITS (ps)
set insertion_limit 350.0
set skew_limit 80.0
set offset_range {25.0 45.0}   ;# macro clock pin ahead of its launching registers

# LAYOUT AND LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corners {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# The layout, constraints and report come from CLOCK_DEF, CLOCK_SDC and CLOCK_REPORT, and the
# extracted wires of a routed layout from CLOCK_SPEF.
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted ($::env(CLOCK_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# CLOCK PINS
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
# Spare flops have their clock tied low until a fix wires them, so they are left out and counted.
set registers {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match spare_* [get_full_name $cell]]} {
    incr spare_flops
  } elseif {[get_property $cell ref_name] ni $macro_masters} {
    lappend registers $pin
  }
}
set macro_pins {}
set launchers {}
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sources {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[get_property [pin_of $iterm] is_clock]} {
      lappend macro_pins [pin_of $iterm]

      # Each macro clock pin has a clock gate of its own, which drives nothing outside the macro
      set driver [[$iterm getNet] getFirstOutput]
      set shared [lmap load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} continue
        set load
      }]
      if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]] || [llength $shared]} {
        lappend failures "[get_full_name [pin_of $iterm]] is not driven by a clock gate of its own"
      }
      continue
    }

    # Registers that drive the input, through buffers and inverters
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        foreach pin [$source getITerms] {
          if {[$pin isInputSignal] && [get_property [pin_of $pin] is_register_clock]} { dict set sources [$source getName] [pin_of $pin] }
        }
      } elseif {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        foreach pin [$source getITerms] {
          if {[$pin isInputSignal]} { lappend nets [$pin getNet] }
        }
      }
    }
  }
  dict set launchers [$inst getName] [dict values $sources]
}

# ARRIVALS
set out [open $::env(CLOCK_REPORT) w]
puts $out "clock arrival at [llength $registers] register and [llength $macro_pins] macro clock pins of $::env(CLOCK_DEF)"
puts $out "spare flops, unclocked and left out: $spare_flops"
puts $out "wires $wires; arrival midway between early and late, derates included"
puts $out ""
puts $out [format "%-6s %10s %10s %10s %10s %16s %10s" corner "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" "registers (ps)" "unclocked"]
set by_corner {}
foreach corner [dict keys $corners] {
  set times {}
  set register_times {}
  set unclocked 0
  foreach pin [concat $registers $macro_pins] {
    set time [arrival $pin $corner]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    dict set by_corner $corner [get_full_name $pin] $time
    lappend times $time
    if {$pin ni $macro_pins} { lappend register_times $time }
  }
  set times [lsort -real $times]
  set register_times [lsort -real $register_times]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f %16.1f %10d" $corner $low $mean $high [expr {$high - $low}] \
    [expr {[lindex $register_times end] - [lindex $register_times 0]}] $unclocked]
  if {$high > $insertion_limit} { lappend failures "insertion delay at $corner is [format %.1f $high] ps, over $insertion_limit" }
  if {$high - $low > $skew_limit} { lappend failures "skew at $corner is [format %.1f [expr {$high - $low}]] ps, over $skew_limit" }
  if {$unclocked} { lappend failures "$unclocked clock pins at $corner see no rising clock edge" }
}

# MACROS AGAINST THEIR LAUNCHING REGISTERS
lassign $offset_range earliest latest
puts $out ""
puts $out "macro clock pins against the registers that launch into them (offset: registers' mean less the pin)"
puts $out [format "%-34s %-6s %9s %9s %9s %9s %9s" pin corner "pin (ps)" "mean (ps)" "min (ps)" "max (ps)" "offset"]
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set sources [dict get $launchers [get_full_name [get_cells -of_objects $pin]]]
  if {![llength $sources]} {
    lappend failures "no register launches into $name"
    continue
  }
  foreach corner [dict keys $corners] {
    if {![dict exists $by_corner $corner $name]} continue
    set times [lsort -real [lmap source $sources { dict get $by_corner $corner [get_full_name $source] }]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set time [dict get $by_corner $corner $name]
    set offset [expr {$mean - $time}]
    puts $out [format "%-34s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $corner $time $mean [lindex $times 0] [lindex $times end] $offset]
    if {$offset < $earliest || $offset > $latest} {
      lappend failures "$name is [format %.1f $offset] ps ahead of its launching registers at $corner, outside $earliest to $latest"
    }
  }
}

puts $out ""
if {[llength $failures]} {
  puts $out "FAIL"
  foreach failure $failures {
    puts $out "  $failure"
  }
} else {
  puts $out "PASS"
}
close $out
exit [expr {[llength $failures] > 0}]
