set from_stage 3_1_gplace
source flow/load.tcl
set chains $::env(SCAN_CHAINS)

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $chains} { error "$count scan flops for $chains chains" }

# CHAINS
# The die is cut into as many stripes from south to north as there are chains, each with
# an equal share of the flops, and each chain runs west to east through its stripe, from
# its scan_in pin on the west edge to its scan_out pin on the east edge.
set by_height [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lsort -integer -index 1 [lrange $by_height $first $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $stripe {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "scan_chain_${chain}_[$flop getName]"]
  }

  # The RTL drives scan_out low through a buffer and a tie cell; the port moves to the last
  # flop's output and the tie logic that is left without a load goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set iterms [$old getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} break
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  lappend lengths [llength $stripe]
}
# Once the chains are stitched, every endpoint must be timed, the SI pins included.
check_setup -unconstrained_endpoints

puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

save_stage 3_2_scan_chains
