# CLOCK FANOUT
# The tree builder puts no repeater on branch points closer than the buffer
# distance, so a branch root can drive 16 or 32 sinks. The kit's fanout limit
# of 8 binds clock nets too, so the sinks of such a net are split by place
# into groups of eight, each behind a buffer of the driver's type.
source $::env(GALIUM_FLOW)/place_groups.tcl
set block [ord::get_db_block]
set fanout_limit 8
set added 0
set crowded {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend crowded $net
    }
  }
}
while {[llength $crowded]} {
  set crowded [lassign $crowded net]
  set driver {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
  }
  if {[llength $pins] <= $fanout_limit} continue
  foreach group [groups_by_place $pins $fanout_limit [expr {20 * [$block getDbUnitsPerMicron]}]] {
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_fanout_$added"]
    set branch [odb::dbNet_create $block "clknet_fanout_$added"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin x y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  lappend crowded $net
}
puts "Clock fanout: $added buffers added"

# SRAM CLOCK PINS
# The tree builder can feed an SRAM clock pin from the far side of the macros
# (state bank 1 from above state bank 0), and the route round them took the
# pin to its 0.38 ns slew limit. An SRAM clock pin whose driver is over
# 100 um away takes a buffer of its own outside the halo at its pin edge.
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set step [expr {45 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} continue
  set box [$inst getBBox]
  set side [expr {2 * $y < [$box yMin] + [$box yMax] ? -$step : $step}]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_macro_$added"]
  set branch [odb::dbNet_create $block "clknet_macro_$added"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $pin disconnect
  $pin connect $branch
  $buffer setLocation $x [expr {$y + $side}]
  $buffer setPlacementStatus PLACED
  puts "Clock: [$inst getName] clocked through [$buffer getName]"
  incr added
}

# TIMING REPAIR
# The port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
source $::env(GALIUM_SDC)
estimate_parasitics -placement

# Hold takes 0.15 ns of margin here against the 0.05 ns of later stages. The
# routed clock wires moved hold by up to 0.09 ns, and each pass of hold repair
# after global routing costs a detailed placement, so that repair should find
# little left.
set ::env(HOLD_SLACK_MARGIN) 0.15
repair_timing_helper -sequence unbuffer,sizeup,swap,clone,split
detailed_placement
check_placement -verbose
global_connect
