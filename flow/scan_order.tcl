# SCAN CHAIN ORDER BY CLOCK LEAF
# The chains stitched after global placement run by position alone, so consecutive flops can
# hang on clock branches tens of picoseconds apart, and each such hop needs hold buffers.
# Once the tree is built, the chains are stitched again: the flops are grouped by the clock
# net at their CLK pin, the groups are dealt to the chains from south to north (a group is
# split only where a chain is full, so the chains differ by one flop at most), and each chain
# runs west to east through its groups, from its scan_in pin to its scan_out pin. Port buffers
# stay; buffers that served only the old chains go.

proc scan_group_centre {flops} {
  set x 0.0
  set y 0.0
  foreach entry $flops {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# The instance that drives a net, or NULL
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc scan_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "buffer [$inst getName] has no input"
}

proc scan_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "buffer [$inst getName] has no output"
}

proc order_scan_chains {chains} {
  set block $::block

  # FLOPS BY CLOCK NET
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "scan flop [$inst getName] has no clock" }
    lassign [$inst getLocation] x y
    dict lappend groups [$clock getName] [list $inst $x $y]
  }
  set count 0
  set ranked {}
  dict for {clock flops} $groups {
    incr count [llength $flops]
    lappend ranked [list $clock {*}[scan_group_centre $flops]]
  }
  if {$count < $chains} { error "$count scan flops for $chains chains" }

  # PORTS
  # Each chain starts behind its scan_in buffer and ends at its scan_out buffer's input.
  set heads {}
  set tails {}
  set kept {}
  set old_nets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set head [$scan_in getNet]
    set loads {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
      set buffer [[lindex $loads 0] getInst]
      lappend kept [$buffer getName]
      set head [[scan_buffer_output $buffer] getNet]
    }
    lappend heads $head

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail $scan_out
    set driver [scan_net_driver [$scan_out getNet]]
    if {$driver ne "NULL" && [scan_is_buffer $driver]} {
      lappend kept [$driver getName]
      set tail [scan_buffer_input $driver]
      lappend old_nets [$tail getNet]
      $tail disconnect
    }
    lappend tails $tail
  }

  # OLD CHAINS
  foreach entry [concat {*}[dict values $groups]] {
    set si [[lindex $entry 0] findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend old_nets [$si getNet] }
    $si disconnect
  }
  set removed 0
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[scan_net_loads $net] > 0} continue
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![scan_is_buffer $driver] || [$driver getName] in $kept} continue
    set input [[scan_buffer_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend old_nets $input }
  }

  # GROUPS TO CHAINS
  # Groups are taken south to north; within a split group the southern flops go first.
  set pieces [lrepeat $chains {}]
  set chain 0
  set filled 0
  foreach group [lsort -real -index 2 $ranked] {
    set flops [lsort -integer -index 2 [dict get $groups [lindex $group 0]]]
    while {[llength $flops]} {
      set room [expr {($chain + 1) * $count / $chains - $filled}]
      set taken [lrange $flops 0 [expr {$room - 1}]]
      set flops [lrange $flops $room end]
      lset pieces $chain [linsert [lindex $pieces $chain] end $taken]
      incr filled [llength $taken]
      if {[llength $flops] || $filled == ($chain + 1) * $count / $chains} { incr chain }
    }
  }

  # STITCHING
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach piece [lindex $pieces $chain] {
      lappend order [list [lsort -integer -index 1 $piece] [lindex [scan_group_centre $piece] 0]]
    }
    set net [lindex $heads $chain]
    set length 0
    foreach piece [lsort -real -index 1 $order] {
      foreach entry [lindex $piece 0] {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_${chain}_[$flop getName]"]
          $qn connect $net
        }
        incr length
      }
    }
    [lindex $tails $chain] connect $net
    lappend lengths $length
  }
  puts "scan order: [dict size $groups] clock nets, $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $removed old chain buffers removed"
  return $lengths
}
