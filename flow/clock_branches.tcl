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
