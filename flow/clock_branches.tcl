source $::env(GALIUM_FLOW)/place_groups.tcl

# Each group of sinks moves behind a new buffer of the given master at the
# group's centroid. Returns the new buffers.
proc ::branch_clock_net {net master groups prefix} {
  set block [ord::get_db_block]
  set added {}
  foreach group $groups {
    set index [incr ::clock_branch_count($prefix)]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set branch [odb::dbNet_create $block "clknet_${prefix}_$index"]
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
    lappend added $buffer
  }
  return $added
}

# Clock buffers whose slowest sink edge exceeds the limit (ns) with the
# present parasitics: their sinks over reach (um) from the driver are grouped
# by place, eight at most, and each group gets its own buffer. A lone sink
# that is not a register is left alone, since a buffer beside it only adds a
# stage.
proc ::buffer_slow_branches {limit reach prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $slowest <= $limit} continue
    if {![string match clkbuf* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $units} {
        lappend far [list $x $y $iterm]
      }
    }
    set groups {}
    foreach group [groups_by_place $far 8 [expr {20 * $units}]] {
      set first [[lindex $group 0 2] getInst]
      if {[llength $group] > 1 || [[$first getMaster] isSequential]} {
        lappend groups $group
      }
    }
    if {![llength $groups]} continue
    set count [llength [branch_clock_net $net [[$driver getInst] getMaster] $groups $prefix]]
    puts [format "Clock: %s at %.3f ns, %d far sinks behind %d buffers" [$net getName] $slowest \
      [llength [concat {*}$groups]] $count]
    incr added $count
  }
  return $added
}

# Macro rows as boxes in database units: macros less than a side halo apart
# merge into one, so that a stack of banks counts as one obstacle.
proc ::macro_rows {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set touch [expr {20 * $units}]
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $rows] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $rows] && !$merged} {incr j} {
        lassign [lindex $rows $i] ax0 ay0 ax1 ay1
        lassign [lindex $rows $j] bx0 by0 bx1 by1
        if {$ax0 <= $bx1 + $touch && $bx0 <= $ax1 + $touch && $ay0 <= $by1 + $touch && $by0 <= $ay1 + $touch} {
          set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set rows [lreplace [lreplace $rows $j $j] $i $i $box]
          set merged 1
        }
      }
    }
  }
  return $rows
}

# True where the wire from one point to another must go round a macro row:
# both lie within its width, on opposite sides of it.
proc ::crosses_macro_row {rows x0 y0 x1 y1} {
  foreach row $rows {
    lassign $row left bottom right top
    if {$x0 < $left || $x0 > $right || $x1 < $left || $x1 > $right} continue
    if {($y0 < $bottom && $y1 > $top) || ($y0 > $top && $y1 < $bottom)} {
      return 1
    }
  }
  return 0
}

# Clock sinks across a macro row from their driver go behind a repeater past
# the nearer end of the row, halfway up it. Returns the repeaters added.
proc ::repeat_round_macro_rows {master prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clearance [expr {25 * $units}]
  set rows [macro_rows]
  set core [$block getCoreArea]
  set core_left [$core xMin]
  set core_right [expr {[$core xMax] - 10 * $units}]
  set added {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set driver $iterm
      }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
      lassign [[[lindex [$net getBTerms] 0] getBBox] ll] driver_x driver_y
      set driver [lindex [$net getBTerms] 0]
    }
    if {$driver eq ""} continue
    foreach row $rows {
      lassign $row left bottom right top
      set across {}
      set sum_x 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {[crosses_macro_row [list $row] $driver_x $driver_y $x $y]} {
          lappend across [list $x $y $iterm]
          incr sum_x $x
        }
      }
      if {![llength $across]} continue
      set sinks_x [expr {$sum_x / [llength $across]}]
      set east [expr {$right + $clearance}]
      set west [expr {$left - $clearance}]
      set repeater_x $east
      if {$east > $core_right || ($west >= $core_left
          && abs($driver_x - $west) + abs($sinks_x - $west) < abs($driver_x - $east) + abs($sinks_x - $east))} {
        set repeater_x $west
      }
      set repeater [lindex [branch_clock_net $net $master [list $across] $prefix] 0]
      $repeater setLocation $repeater_x [expr {($bottom + $top) / 2}]
      lappend added $repeater
    }
  }
  return $added
}

# The gate or port at the top of the clock domain that drives net: the first
# driver above it that is not a buffer.
proc ::clock_domain {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Registers whose clock net's driver is over reach (um) away move to the
# nearest net of the same domain whose buffer drives registers only, has
# room under the fanout limit and stands within reach of them. Returns the
# number moved.
proc ::move_stray_sinks {reach fanout_limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $units}]
  set leaves {}
  set strays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] isSequential] && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
          lappend registers $iterm
        } else {
          incr others
        }
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$others} {
      lappend leaves [list $net $driver_x $driver_y [llength $registers] [clock_domain $net]]
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend strays [list $iterm $net $x $y]
      }
    }
  }
  set moved 0
  foreach stray $strays {
    lassign $stray iterm net x y
    set domain [clock_domain $net]
    set best {}
    set best_distance $reach
    set index 0
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y count leaf_domain
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf_net ne $net && $count < $fanout_limit && $distance <= $best_distance && $leaf_domain eq $domain} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best eq ""} continue
    set leaf [lindex $leaves $best]
    $iterm disconnect
    $iterm connect [lindex $leaf 0]
    lset leaves $best 3 [expr {[lindex $leaf 3] + 1}]
    incr moved
  }
  return $moved
}

# Clock pins (dbITerm) of the registers that capture an input port or launch
# an output port of the given name patterns.
proc ::port_register_clocks {patterns} {
  set clocks {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[sta::Pin_is_top_level_port $pin]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]} continue
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [lsearch -exact $clocks $clock] < 0} {
        lappend clocks $clock
      }
    }
  }
  return $clocks
}

# Clock pins (dbITerm) of every flip-flop of the given clock, without the
# clock gates and the SRAMs.
proc ::register_clocks {clock} {
  set clocks {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} {
      lappend clocks $iterm
    }
  }
  if {![llength $clocks]} {
    error "Clock: no flip-flop on $clock"
  }
  return $clocks
}

proc ::mean_port_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $iterms]}
}

# Takes out the drivers of the given clock nets that are left without
# loads, and the buffers above them that this leaves without loads.
proc ::remove_idle_clock_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# The registers of one port interface leave their leaves for a branch of
# their own: leaf buffers by place, eight registers each, behind trunk
# buffers of eight leaves each, a root buffer where there are several trunks,
# and the given delay buffers in front. Returns the buffer at the branch's
# top, still unconnected.
proc ::build_port_branch {name clocks {delay_masters {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
  set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

  # Leaves
  set pins {}
  foreach iterm $clocks {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  set leaves {}
  set left {}
  set index 0
  foreach group [groups_by_place $pins 8 [expr {20 * $units}]] {
    set leaf [odb::dbInst_create $block $leaf_master "clkbuf_port_${name}_[incr index]"]
    set leaf_net [odb::dbNet_create $block "clknet_port_${name}_$index"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin x y iterm
      dict set left [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend leaves [list $x $y [$leaf findITerm A]]
  }

  # Trunks
  set trunks {}
  foreach group [groups_by_place $leaves 8 [expr {20 * $units}]] {
    set count [expr {[llength $trunks] + 1}]
    set trunk [odb::dbInst_create $block $trunk_master "clkbuf_port_${name}_trunk_$count"]
    set trunk_net [odb::dbNet_create $block "clknet_port_${name}_trunk_$count"]
    $trunk_net setSigType CLOCK
    [$trunk findITerm X] connect $trunk_net
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      lassign $leaf x y input
      $input connect $trunk_net
      incr sum_x $x
      incr sum_y $y
    }
    $trunk setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $trunk setPlacementStatus PLACED
    lappend trunks $trunk
  }
  # One buffer in front of several trunks, so that the branch needs room for
  # one sink on the net that it hangs on
  if {[llength $trunks] > 1} {
    set root [odb::dbInst_create $block $trunk_master "clkbuf_port_${name}_root"]
    set root_net [odb::dbNet_create $block "clknet_port_${name}_root"]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    set sum_x 0
    set sum_y 0
    foreach trunk $trunks {
      [$trunk findITerm A] connect $root_net
      lassign [$trunk getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $root setLocation [expr {$sum_x / [llength $trunks]}] [expr {$sum_y / [llength $trunks]}]
    $root setPlacementStatus PLACED
    set trunks [list $root]
  }

  # Delay buffers in front, whose sizes the ECO stage sets on the extracted
  # wires
  set top [lindex $trunks 0]
  lassign [$top getLocation] x y
  set count 0
  foreach master [lreverse $delay_masters] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_${name}_delay_[incr count]"]
    set net [odb::dbNet_create $block "clknet_port_${name}_delay_$count"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$top findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set top $buffer
  }
  if {[llength $delay_masters]} {
    set trunks [list $top]
  }
  # The old leaf nets are taken out in the order met. Sorting their handles
  # ordered them by address, which changes from run to run, and the database
  # gives the freed ids to the next new buffers in the order of deletion, so
  # each run got the same tree in another object order, which the detailed
  # router then routed differently.
  remove_idle_clock_buffers [dict values $left]
  puts "Clock: $name port registers ([llength $clocks]) behind $index leaves"
  return $trunks
}

# Hangs a port branch's trunk buffers on the net of the domain's free tree
# whose arrival brings the registers' mean closest to the target (ns, as
# timed now), among nets with room for one more sink within 1000 um and not
# across a macro row, and moves them until the mean is within tolerance, at
# most six times. Returns the mean reached.
proc ::tap_port_branch {trunks clocks domain target tolerance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set trunk_nets {}
  set inputs {}
  set sum_x 0
  set sum_y 0
  foreach trunk $trunks {
    lappend trunk_nets [[$trunk findITerm X] getNet]
    lappend inputs [$trunk findITerm A]
    lassign [$trunk getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set trunk_x [expr {$sum_x / [llength $trunks]}]
  set trunk_y [expr {$sum_y / [llength $trunks]}]
  set rows [macro_rows]
  set connected 0
  foreach input $inputs {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
      set connected 1
    }
  }
  if {$connected} {
    estimate_parasitics -placement
  }

  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $trunk_nets $net] >= 0} continue
    set driver {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks + [llength $trunks] > 8} continue
    if {$driver ne ""} {
      if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
      if {[string match clkbuf_port_* [[$driver getInst] getName]]} continue
      lassign [$driver getAvgXY] found x y
      set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    } elseif {[llength [$net getBTerms]]} {
      lassign [[[lindex [$net getBTerms] 0] getBBox] ll] x y
      set arrival 0.0
    } else {
      continue
    }
    set distance [expr {double(abs($x - $trunk_x) + abs($y - $trunk_y)) / $units}]
    if {$distance > 1000 || [clock_domain $net] ne $domain} continue
    if {[crosses_macro_row $rows $x $y $trunk_x $trunk_y]} continue
    lappend taps [list $net $arrival $distance]
  }

  set wanted [expr {$target - 0.25}]
  set tap {}
  set kept {}
  for {set round 0} {$round < 6} {incr round} {
    set best {}
    set best_cost 1e9
    foreach candidate $taps {
      lassign $candidate net arrival distance
      set cost [expr {abs($arrival - $wanted) + 0.00003 * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq "" || $best eq $tap} break
    set tap $best
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $tap 0]
    }
    estimate_parasitics -placement
    set reached [mean_port_arrival $clocks]
    if {$kept eq "" || abs($reached - $target) < abs([lindex $kept 1] - $target)} {
      set kept [list $tap $reached]
    }
    if {abs($reached - $target) <= $tolerance} break
    set wanted [expr {$wanted - ($reached - $target)}]
  }
  lassign $kept best reached
  if {$best ne $tap} {
    foreach input $inputs {
      $input disconnect
      $input connect [lindex $best 0]
    }
    estimate_parasitics -placement
  }
  puts [format "Clock: %s on %s, port registers' mean arrival %.3f ns for %.3f" \
    [[lindex $trunks 0] getName] [[lindex $best 0] getName] $reached $target]
  return $reached
}

# Takes the constraints' derates out, so that arrivals are the tree's own
# delays.
proc ::unit_derates {} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
}

# Mean clock arrival (ns) of the given clock pins at the slow and the fast
# corner, as the late and the early arrival over the corners loaded.
proc ::port_arrivals {iterms} {
  set slow 0.0
  set fast 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$slow / [llength $iterms]}] [expr {$fast / [llength $iterms]}]
}

# Sizes a port branch's delay buffers so that the mean clock arrival of its
# registers comes closest to the targets at the slow and fast corners, in
# the worse of the two. Only masters change, so the loaded (extracted)
# parasitics stay valid. Returns the buffers resized.
# Slowest edge at the delay buffers' inputs and at the sinks they drive.
proc ::port_delay_slew {delays} {
  set slowest 0.0
  foreach buffer $delays {
    set pins [list [get_pins [$buffer getName]/A]]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach pin $pins {
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
  }
  return $slowest
}

# A small buffer in front of a large one on a long wire can aim the arrival
# well and still miss the clock slew limit (run 30: buf_1 into buf_16, 327 ps
# at slow). A choice over the 0.18 ns bar of the slow clock nets is taken only
# when every choice is over it.
proc ::size_port_delays {delays clocks targets} {
  lassign $targets slow_target fast_target
  set masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
  set first [lmap buffer $delays { [$buffer getMaster] getName }]
  set choices [list {}]
  foreach buffer $delays {
    set longer {}
    foreach choice $choices {
      foreach master $masters {
        lappend longer [concat $choice [list $master]]
      }
    }
    set choices $longer
  }
  set best {}
  set best_key {2 1e9}
  foreach choice $choices {
    foreach buffer $delays master $choice {
      if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
    }
    lassign [port_arrivals $clocks] slow fast
    set cost [expr {max(abs($slow - $slow_target), abs($fast - $fast_target))}]
    set slew [port_delay_slew $delays]
    set key [list [expr {$slew > 0.18}] $cost]
    if {$choice eq $first} {
      set first_arrivals [list $slow $fast $slew]
    }
    if {[lindex $key 0] < [lindex $best_key 0] || [lindex $key 0] == [lindex $best_key 0] && $cost < [lindex $best_key 1]} {
      set best $choice
      set best_key $key
      set best_arrivals [list $slow $fast $slew]
    }
  }
  set resized {}
  foreach buffer $delays master $best old $first {
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    if {$master ne $old} {
      lappend resized $buffer
    }
  }
  puts [format "Clock: %s from %s (%.3f ns slow, %.3f fast, edge %.3f) to %s (%.3f, %.3f, %.3f), for %.3f and %.3f" \
    [[lindex $delays 0] getName] [join $first] {*}$first_arrivals [join $best] {*}$best_arrivals \
    $slow_target $fast_target]
  return $resized
}

# Hold cells (named hold*) on the paths to output ports, counted from each
# port back through buffers and delay cells.
proc ::output_hold_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
      incr count [string match hold* [$driver getName]]
      set net [[$driver findITerm A] getNet]
    }
  }
  return $count
}
