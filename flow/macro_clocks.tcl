# MACRO CLOCK PINS
# Each macro clock pin is driven by a clock gate of its own, and the macro's branch ends on the
# clock pin of that gate. The tree builder would give those gates a tree of their own, balanced
# apart from the registers, so their clock pins come off before the tree is built, and each gate
# moves to its macro pin at the x4 size, since the pin takes 25 fF. A gate that is clocked behind
# a gate of the logic, which also clocks registers, gets a copy of that gate by the macro, with
# the same enable inputs, so that its branch can be tapped from the free tree like the others.
# It returns {instance {iterm net ..} ..} for the ends.
proc detach_macro_clocks {} {
  set detached {}
  set copies {}
  dict for {inst iterms} [branch_ends] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm $iterms {
        dict lappend detached $inst $iterm [$iterm getNet]
        $iterm disconnect
      }
      continue
    }
    set macro [[measured_pin [lindex $iterms 0]] getInst]
    lassign [pin_center [measured_pin [lindex $iterms 0]]] x y
    set master [[ord::get_db] findMaster [regsub {x[0-9]+(p[0-9]+)?(DC)?_} [[$inst getMaster] getName] {x4_}]]
    if {$master ne "NULL"} { $inst swapMaster $master }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set clock [lindex $iterms 0]
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set key [list $macro [$driver getInst]]
      if {![dict exists $copies $key]} {
        set copy [copy_gate [$driver getInst] $macro $x $y]
        dict set copies $key $copy
        set end [$copy findITerm CLK]
        dict lappend detached $copy $end [$end getNet]
        $end disconnect
      }
      $clock disconnect
      $clock connect [[[dict get $copies $key] findITerm GCLK] getNet]
      continue
    }
    dict lappend detached $inst $clock [$clock getNet]
    $clock disconnect
  }
  return $detached
}

# A copy of a gate of the logic at (x, y), clocked like it and with the same enable inputs. Its
# output net has no loads yet.
proc copy_gate {gate macro x y} {
  set name "[string map {/ _ . _} [$macro getName]]_clock_gate"
  set copy [odb::dbInst_create $::block [$gate getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach pin [$gate getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
  }
  set gated [odb::dbNet_create $::block ${name}_net]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  return $copy
}

# Ends of the macros' branches: {instance {iterm ..} ..}. From each macro clock pin the end is the
# clock pin of the last gate up the clock that serves that macro alone, or the macro pin where
# no such gate drives it.
proc branch_ends {} {
  set ends {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_clock_pin $iterm]} continue
      set end $iterm
      while {[set gate [own_gate $end $inst]] ne ""} {
        set end [$gate findITerm CLK]
      }
      if {$end eq $iterm} {
        dict lappend ends $inst $iterm
      } else {
        dict set ends [$end getInst] [list $end]
      }
    }
  }
  return $ends
}

# The clock gate that drives the pin and nothing but the macro's pins and its own gates, or "".
proc own_gate {iterm macro} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set gate [$driver getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} { return "" }
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal] || [$load getInst] eq $macro} continue
    if {![regexp {^ICG} [[[$load getInst] getMaster] getName]]} { return "" }
    if {[$load getMTerm] ne [[[$load getInst] getMaster] findMTerm CLK]} { return "" }
    set below [lindex [gated_pins [$load getInst]] 0]
    if {$below eq "" || [measured_pin $below] eq "" || [[measured_pin $below] getInst] ne $macro} { return "" }
  }
  return $gate
}

# The gate and the gates below it, down to the macro.
proc gates_from {gate} {
  set gates [list $gate]
  foreach pin [gated_pins $gate] {
    if {![[[$pin getInst] getMaster] isBlock]} { lappend gates {*}[gates_from [$pin getInst]] }
  }
  return $gates
}

# Input pins that a gate drives.
proc gated_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }
}

# TIMING QUERIES
proc is_clock_pin {iterm} {
  get_property [sta_pin $iterm] is_clock
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Rising clock arrival at a pin in one scene, midway between early and late, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Clock pins of the registers that drive the macro's inputs, through buffers and inverters.
proc launching_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential]} {
        foreach pin [$source getITerms] {
          if {[$pin isInputSignal] && [get_property [sta_pin $pin] is_register_clock]} { dict set found [$source getName] [sta_pin $pin] }
        }
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach pin [$source getITerms] {
          if {[$pin isInputSignal]} { lappend nets [$pin getNet] }
        }
      }
    }
  }
  dict values $found
}

# BRANCHES
# Nets that carry the same clock as the given one through buffers alone, not through gates.
proc tree_nets {net} {
  set nets {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend open [$pin getNet] }
      }
    }
  }
  return $nets
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain of buffers from the tap net to the macro's clock pins, or none. The first cell stands
# at the tap's driver, so that the tap's own loads see no long wire, and the last at the pins.
# It returns the new instances and nets.
proc build_branch {name tap iterms masters} {
  set driver [[$tap getFirstOutput] getInst]
  lassign [$driver getLocation] x0 y0
  lassign [pin_center [lindex $iterms 0]] x1 y1
  set count [llength $masters]
  set insts {}
  set nets {}
  set net $tap
  set index 0
  foreach master $masters {
    set share [expr {$count == 1 ? 0.0 : double($index) / ($count - 1)}]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_$index]
    $inst setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend insts $inst
    lappend nets $net
    incr index
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  return [list $insts $nets]
}

proc remove_branch {branch iterms} {
  lassign $branch insts nets
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# The pin whose arrival counts: the macro's own, down through the gates where the branch ends on
# a gate. It is "" below a gate that drives nothing.
proc measured_pin {iterm} {
  while {![[[$iterm getInst] getMaster] isBlock]} {
    set iterm [lindex [gated_pins [$iterm getInst]] 0]
    if {$iterm eq ""} { return "" }
  }
  return $iterm
}

# Offsets (registers' mean arrival less the macro's) at every scene.
proc branch_offsets {iterms registers scenes} {
  set offsets {}
  set pin [sta_pin [measured_pin [lindex $iterms 0]]]
  foreach scene $scenes {
    dict set offsets $scene [expr {[mean_arrival $registers $scene] - [clock_arrival $pin $scene]}]
  }
  return $offsets
}

# One trial branch: its score, its offsets, and the macro's arrival at the slow scene. Sizing
# moves a branch's offsets together but hardly changes their spread over the scenes, so the
# score is the larger of half that spread and the distance of their middle from the aim, less
# 2 ps. The gate's sizes lie up to 23 ps apart, so sizing cannot be relied on to move a branch
# by the few ps that routing shifts it.
proc try_branch {name tap iterms chain registers scenes aim} {
  set branch [build_branch $name $tap $iterms $chain]
  estimate_parasitics -placement
  set offsets [branch_offsets $iterms $registers $scenes]
  set arrival [clock_arrival [sta_pin [measured_pin [lindex $iterms 0]]] [lindex $scenes 0]]
  remove_branch $branch $iterms
  set low [tcl::mathfunc::min {*}[dict values $offsets]]
  set high [tcl::mathfunc::max {*}[dict values $offsets]]
  set score [expr {max(($high - $low) / 2.0, abs(($high + $low) / 2.0 - $aim) - 2.0)}]
  list $score $offsets $arrival
}

# Each macro is tried on nets of its own clock within reach, straight where one lies within
# 40 um, or through a strong LVT buffer or chains of RVT buffers, and keeps the
# branch with the best score, for the sizing that follows. RVT cells slow down more from the
# fast to the slow corner than the LVT tree does, so a chain tapped higher in the tree holds its
# offset better across the corners. The taps are the two nearest nets in each 25 ps band of
# arrival, and a chain is left out where the delay that it had from the tap nearest in distance
# misses the band by over 40 ps.
proc search_branch {inst iterms net scenes aim reach} {
  set registers [launching_registers [[measured_pin [lindex $iterms 0]] getInst]]
  if {![llength $registers]} { error "no register launches into [$inst getName]" }
  lassign [pin_center [lindex $iterms 0]] x y
  set slow [lindex $scenes 0]
  set target [expr {[mean_arrival $registers $slow] - $aim}]

  set bands {}
  foreach tap [tree_nets $net] {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || [$tap getName] in $::branch_nets} continue
    lassign [[$driver getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$::block getDbUnitsPerMicron])}]
    set arrival [clock_arrival [sta_pin $driver] $slow]
    if {$distance > $reach || $arrival > $target} continue
    dict lappend bands [expr {int(($target - $arrival) / 25.0)}] [list $distance $arrival $tap]
  }
  if {![dict size $bands]} { error "no clock net of [$inst getName] lies within $reach um" }
  set taps {}
  foreach band [dict values $bands] {
    lappend taps {*}[lrange [lsort -real -index 0 $band] 0 1]
  }

  set chains {
    {}
    {BUFx12f_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R}
    {BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  }
  # A gate at the end is tried at two sizes and both thresholds, because it is a large part of
  # the branch's delay and of how that delay follows the corner.
  set gate [end_gate $iterms]
  set gates [expr {$gate eq "" ? {{}} : {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L}}]

  set name "[string map {/ _ . _} [$inst getName]]_clock"
  set best {}
  set seen {}
  set trials 0
  foreach entry [lsort -real -index 0 $taps] {
    lassign $entry distance tap_arrival tap
    foreach chain $chains {
      if {![llength $chain] && $distance > 40.0} continue
      foreach master $gates {
        set key [list $chain $master]
        if {[dict exists $seen $key]} {
          set delay [lindex [lsort -real -index 0 [lmap sample [dict get $seen $key] {
            list [expr {abs([lindex $sample 0] - $distance)}] [lindex $sample 1]
          }]] 0 1]
          if {abs($tap_arrival + $delay - $target) > 40.0} continue
        }
        if {$gate ne ""} { $gate swapMaster [[ord::get_db] findMaster $master] }
        lassign [try_branch $name $tap $iterms $chain $registers $scenes $aim] score offsets arrival
        incr trials
        dict lappend seen $key [list $distance [expr {$arrival - $tap_arrival}]]
        if {![llength $best] || $score < [lindex $best 0]} { set best [list $score $tap $chain $offsets $master] }
      }
    }
  }
  lassign $best score tap chain offsets master
  if {$gate ne ""} { $gate swapMaster [[ord::get_db] findMaster $master] }
  set miss [tcl::mathfunc::max {*}[lmap {scene offset} $offsets { expr {abs($offset - $aim)} }]]
  puts "[$inst getName]: $trials branches tried on [llength $taps] taps"
  list $tap $chain $registers $offsets $miss
}

# The chosen branch is then trimmed: each of its cells, and the gate where it ends on one,
# takes in turn the size and threshold that bring the offsets nearest the aims, a dict of scene
# and offset, while that gains. An RVT gate slows more from FF to SS than an LVT one, so the
# gate's threshold moves the offsets at the corners apart or together. Where
# the macro is still over 3 ps early at every scene, a buffer is put at the head of the branch
# and all are sized again, and it stays if that gains. That is left out on a routed design
# (head 0), where the new buffer's wires come out up to 6 ps longer than estimated. It returns
# the branch, its cells' masters, the offsets and the miss.
proc trim_branch {branch iterms registers aims {head 1}} {
  set scenes [dict keys $aims]
  set measure {
    set offsets [branch_offsets $iterms $registers $scenes]
    set miss [tcl::mathfunc::max {*}[lmap {scene offset} $offsets { expr {abs($offset - [dict get $aims $scene])} }]]
  }
  set gate [end_gate $iterms]
  eval $measure
  size_branch $branch $measure $gate
  eval $measure
  set early [tcl::mathfunc::min {*}[lmap {scene offset} $offsets { expr {$offset - [dict get $aims $scene]} }]]
  if {$head && $early > 3.0 && [llength [lindex $branch 0]]} {
    set before $miss
    lassign $branch insts nets
    set first [lindex $insts 0]
    set input [$first findITerm A]
    set tap [$input getNet]
    set head [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$first getName]_head"]
    $head setLocation {*}[$first getLocation]
    $head setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "[$first getName]_head_net"]
    $net setSigType CLOCK
    $input disconnect
    [$head findITerm A] connect $tap
    [$head findITerm Y] connect $net
    $input connect $net
    set longer [list [linsert $insts 0 $head] [linsert $nets 0 $net]]
    size_branch $longer $measure $gate
    eval $measure
    if {$miss < $before} {
      set branch $longer
    } else {
      $input disconnect
      odb::dbInst_destroy $head
      odb::dbNet_destroy $net
      $input connect $tap
      size_branch $branch $measure $gate
    }
  }
  eval $measure
  list $branch [lmap cell [lindex $branch 0] { [$cell getMaster] getName }] $offsets $miss
}

# The gate that a branch ends on, or "" for a macro pin.
proc end_gate {iterms} {
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] isBlock]} { return "" }
  return $inst
}

# Sizes and thresholds that a branch's gate may take. Below x3 the gate is too weak for the
# macro pin: an x2 came 23 ps later than an x3 at SS, too far for any other size to make up, and
# the DC cells are left out as in the rest of the flow.
set ::gate_masters {
  ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# Each cell of a branch, and its gate, takes in turn the master that lowers the miss, in two
# passes.
proc size_branch {branch measure gate} {
  set buffers {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  }
  uplevel 1 $measure
  upvar 1 miss miss
  foreach pass {1 2} {
    set start $miss
    foreach cell [concat [lindex $branch 0] $gate] {
      set kept [[$cell getMaster] getName]
      set masters [expr {$cell eq $gate ? $::gate_masters : $buffers}]
      foreach master $masters {
        if {$master eq $kept} continue
        $cell swapMaster [[ord::get_db] findMaster $master]
        set before $miss
        uplevel 1 $measure
        if {$miss < $before} {
          set kept $master
        } else {
          $cell swapMaster [[ord::get_db] findMaster $kept]
          set miss $before
        }
      }
    }
    if {$start - $miss < 1.0} break
  }
}

# Macros hang one after the other. Two branches on one tap slow each other, so each branch is
# then timed again with all the others in place, and searched anew if it has moved off.
proc hang_macros {detached scenes aim reach} {
  set ::branch_nets {}
  set branches {}
  set choices {}
  foreach round {1 2} {
    dict for {inst pins} $detached {
      set iterms [dict keys $pins]
      set net [lindex [dict values $pins] 0]
      if {$round == 2} {
        lassign [dict get $choices $inst] tap chain registers found
        set offsets [branch_offsets $iterms $registers $scenes]
        set miss [tcl::mathfunc::max {*}[lmap {scene offset} $offsets { expr {abs($offset - $aim)} }]]
        if {$miss <= $found + 2.0} continue
        set old [dict get $branches $inst]
        set names [lmap old_net [lindex $old 1] { $old_net getName }]
        remove_branch $old $iterms
        set ::branch_nets [lmap name $::branch_nets { if {$name in $names} continue; set name }]
      }
      lassign [search_branch $inst $iterms $net $scenes $aim $reach] tap chain registers offsets miss
      set branch [build_branch "[string map {/ _ . _} [$inst getName]]_clock" $tap $iterms $chain]
      set aims [dict create {*}[concat {*}[lmap scene $scenes { list $scene $aim }]]]
      lassign [trim_branch $branch $iterms $registers $aims] branch chain offsets miss
      lappend ::branch_nets {*}[lmap new_net [lindex $branch 1] { $new_net getName }]
      dict set branches $inst $branch
      dict set choices $inst [list [$tap getName] $chain $registers $miss]
      puts [format "%s, round %d: %s, %s, %s" [$inst getName] $round [$tap getName] $chain \
        [join [lmap {scene offset} $offsets { format "%s %.1f" $scene $offset }] ", "]]
    }
  }

  # Repairs may size or remove cells that were placed by hand, unless they are kept.
  dict for {inst branch} $branches {
    if {![[$inst getMaster] isBlock]} {
      foreach gate [gates_from $inst] {
        set_dont_touch [get_cells [$gate getName]]
      }
    }
    foreach cell [lindex $branch 0] {
      set_dont_touch [get_cells [$cell getName]]
    }
    foreach net [lindex $branch 1] {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  return $choices
}

# The branch of a macro in a saved layout: its cells and nets from the tap to its end, found by
# the names that hang_macros gave them.
proc find_branch {inst iterm} {
  set name "[string map {/ _ . _} [$inst getName]]_clock_"
  set cells {}
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [string match $name* [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    set nets [linsert $nets 0 $net]
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  list $cells $nets
}
