source $::env(GALIUM_FLOW)/clock_branches.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK FANOUT
# The tree builder puts no repeater on branch points closer than the buffer
# distance, so a branch root can drive 16 or 32 sinks. The kit's fanout limit
# of 8 binds clock nets too, so the sinks of such a net are split by place
# into groups of eight, each behind a buffer of the driver's type.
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
  set groups [groups_by_place $pins $fanout_limit [expr {20 * $units}]]
  incr added [llength [branch_clock_net $net [$driver getMaster] $groups clkbuf_fanout]]
  lappend crowded $net
}
puts "Clock fanout: $added buffers added"

# SRAM CLOCK PINS
# The tree builder balances the SRAM clock pins against the registers with a
# chain of delay buffers, which left two state banks 0.3 and 0.5 ns after the
# registers' mean. The SRAM inputs hold for up to 1.05 ns after the clock at
# the slow corner, so a late SRAM clock costs hold buffers on the select and
# address paths and takes time from the read data's capture. The chain in
# front of each SRAM clock pin is taken out, and the pin keeps the arrival of
# its place in the tree.
# Two SRAMs can share the net at the chain's end (the state banks, one above
# the other, in run 26), so the chain starts at a net whose sinks
# are all SRAM clock pins. One bank's own chain then has to go first, so the
# pins are searched again until nothing is removed.
set removed 0
while 1 {
  set pass 0
  set done {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set first [[$inst findITerm A_CLK] getNet]
    if {[lsearch -exact $done $first] >= 0} continue
    lappend done $first
    set net $first
    set chain {}
    while 1 {
      set driver {}
      set sinks 0
      set macro_sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr sinks
          incr macro_sinks [[[$iterm getInst] getMaster] isBlock]
        }
      }
      set single [expr {$net eq $first ? $sinks == $macro_sinks : $sinks == 1}]
      if {$driver eq "" || !$single || ![string match delaybuf* [lindex [split [$driver getName] /] end]]} break
      lappend chain $driver $net
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} continue
    foreach iterm [$first getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach {buffer output} $chain {
      odb::dbInst_destroy $buffer
      if {$output ne $first} {
        odb::dbNet_destroy $output
      }
      incr pass
    }
    odb::dbNet_destroy $first
  }
  incr removed $pass
  if {!$pass} break
}
puts "SRAM clock pins: $removed delay buffers removed"

# The tree builder can feed an SRAM clock pin from the far side of the macros
# (state bank 1 from above state bank 0), and the route round them took the
# pin to its 0.38 ns slew limit. An SRAM clock pin whose driver is over
# 100 um away takes a buffer of its own outside the halo at its pin edge.
set reach [expr {100 * $units}]
set step [expr {45 * $units}]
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
  set buffer [branch_clock_net $net [[$driver getInst] getMaster] [list [list [list $x $y $pin]]] clkbuf_macro]
  $buffer setLocation $x [expr {$y + $side}]
  puts "Clock: [$inst getName] clocked through [$buffer getName]"
}

# CLOCK ENTRY
# The tree's root buffer sits at the centre of its sinks, above the state
# banks, and the wire from the clk_core pin on the south edge runs round the
# banks (1,693 um routed in release 1.1), so the pin's own driver gave its
# input 440 ps of slew at the typical corner. A buffer at the pin takes that
# wire, and the repeaters below split it.
set entry_master [[ord::get_db] findMaster sg13g2_buf_16]
if {$entry_master eq "NULL"} {
  error "Clock: no master sg13g2_buf_16"
}
set core [$block getCoreArea]
foreach clock_port {clk_core} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    error "Clock: no port $clock_port"
  }
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set entry [lindex [branch_clock_net $net $entry_master [list $sinks] clkbuf_entry] 0]
  $entry setLocation $pin_x $pin_y
}

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
source $::env(GALIUM_SDC)
estimate_parasitics -placement

# SLOW CLOCK BRANCHES
# Sign-off holds clock pins to 150 ps of slew at the typical corner, about
# 0.2 ns at the slow one. Leaf buffers placed on the far side of a macro from
# some of their sinks missed it once routed round the macro.
set added [buffer_slow_branches 0.18 100 clkbuf_branch]
puts "Slow clock branches: $added buffers added"
if {$added} {
  estimate_parasitics -placement
}

# GATE OUTPUTS
# The kit's only clock gate with a test enable, sg13g2_slgcp_1, reaches
# 150 ps of slew at the typical corner at about 35 fF, and the tree builder
# can hang the top of a gated subtree, or a group of flops, 100 um or more
# from it (register-file rows reached 240 ps at the slow corner, routed, in
# release 1.1). A gate whose output edge is slower than 0.15 ns here drives
# a buffer beside it, which drives the gate's old load.
set gate_buffer [[ord::get_db] findMaster sg13g2_buf_8]
if {$gate_buffer eq "NULL"} {
  error "Clock: no master sg13g2_buf_8"
}
set buffered 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set slowest 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {$slowest <= 0.15} continue
  set buffer [lindex [branch_clock_net $net $gate_buffer [list $sinks] clkbuf_gate] 0]
  lassign [$output getAvgXY] found x y
  $buffer setLocation $x $y
  incr buffered
}
puts "Clock gate outputs: $buffered buffered"
if {$buffered} {
  estimate_parasitics -placement
}

# STRAY REGISTERS
# With most registers behind gates, the free tree's sinks are sparse, and the
# tree builder hung lone registers (the SRAM read flags) on nets that cross
# the die: one net joined the frame buffer's and coefficient bank 0's, 870 um
# apart, at 650 ps of slew. Such a register moves to the nearest leaf of its
# own domain with room (150 um, then 300 um away).
set moved [expr {[move_stray_sinks 150 $fanout_limit] + [move_stray_sinks 300 $fanout_limit]}]
puts "Clock: $moved stray registers moved to nearer leaves"

# CLOCK WIRES ROUND MACROS
# The placement estimate takes a clock wire straight across the state banks,
# which block Metal1 to Metal4, while the router takes it round them: a
# delay buffer above the banks drove 1,241 um to a repeater below them in
# run 21, at 327 ps of slew at the slow corner. Sinks across a macro row
# from their driver get a repeater past the nearer end of the row, so the
# estimate follows the route. The clock entry is one such wire.
set repeaters [repeat_round_macro_rows $entry_master clkbuf_round]
puts "Clock: [llength $repeaters] repeaters round macro rows"
estimate_parasitics -placement

# LONG CLOCK WIRES
# Clock wires still longer than 300 um get repeaters (at 200 um they took 230
# buffers in run 20). repair_clock_nets picks small buffers (a buf_2 on the
# clock entry took 0.26 ns in run 21, which made the pin-to-root path
# 0.87 ns), so every repeater that it adds, and any clock buffer smaller than
# buf_8, becomes a buf_16.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length 300
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} continue
    if {![dict exists $before [$inst getName]] || $master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      $inst swapMaster $entry_master
      incr upsized
    }
  }
}
puts "Clock: $upsized repeaters and small clock buffers made buf_16"
estimate_parasitics -placement

# PORT REGISTERS
# Sign-off holds the port registers within 0.5 ns of the mean arrival of all
# registers, from which the port budgets count, and a port register that
# stands well before that mean makes hold repair put delay cells on output
# paths. Each interface's registers therefore get a branch of their own, hung
# where their mean arrival at the slow corner, timed without the derates,
# meets the mean of all flip-flops of their clock. A branch moved by -0.19 to
# +0.09 ns from here to the routed database in release 1.2, so each clk_core
# branch has two delay buffers in front, which the ECO stage sizes on the
# extracted wires. Here they are buf_4, whose sizes then reach from about
# 0.1 ns earlier to 0.25 ns later. The cfg/irq branch hangs on the clk_cfg
# port itself.
unit_derates
set targets [dict create]
foreach clock {clk_core clk_cfg} {
  dict set targets $clock [mean_port_arrival [register_clocks $clock]]
  puts [format "Clock: mean arrival of the %s flip-flops %.3f ns" $clock [dict get $targets $clock]]
}
set branches {}
foreach {interface patterns} {s_axis s_axis_* m_axis m_axis_* ld ld_* cfg/irq {cfg_* irq_*}} {
  set clock [expr {$interface eq "cfg/irq" ? "clk_cfg" : "clk_core"}]
  set target [dict get $targets $clock]
  set clocks [port_register_clocks $patterns]
  set delays [expr {$clock eq "clk_core" ? {sg13g2_buf_4 sg13g2_buf_4} : {}}]
  set trunks [build_port_branch [string map {/ _} $interface] $clocks $delays]
  lappend branches [list $trunks $clocks $clock $target]
  tap_port_branch $trunks $clocks $clock $target 0.03
}

# Legalizing the new buffers moves them, so each branch is timed again and
# moved to another tap where that took it out of tolerance.
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch trunks clocks clock target
  if {abs([mean_port_arrival $clocks] - $target) > 0.03} {
    tap_port_branch $trunks $clocks $clock $target 0.03
  }
}
source $::env(GALIUM_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Hold takes 0.15 ns of margin here against the 0.05 ns of later stages. The
# routed clock wires moved hold by up to 0.09 ns, and each pass of hold repair
# after global routing costs a detailed placement, so that repair should find
# little left.
set ::env(HOLD_SLACK_MARGIN) 0.15
set ::env(SETUP_SLACK_MARGIN) 0.1
repair_timing_helper -sequence unbuffer,sizeup,swap,clone,split
puts "Output paths: [output_hold_cells] hold cells"
detailed_placement
check_placement -verbose
global_connect
