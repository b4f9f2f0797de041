source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GALIUM_FLOW)/clock_branches.tcl
set_thread_count $::env(NUM_CORES)
set spef_dir $::env(OBJECTS_DIR)

# Extraction runs in a session of its own, because it rewrites the stored
# wires, which the detailed router then reads as shorts and gaps on every
# net. Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give and the fast corner with 12% less, so each corner's
# SPEF is the extracted one with its capacitance unit scaled.
proc extract_corners {name database} {
  global spef_dir
  set script [open $spef_dir/$name.tcl w]
  puts $script "read_db $database"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef_dir/$name.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $spef_dir/$name.tcl \
    > $spef_dir/$name.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef_dir/$name.spef > $spef_dir/${name}_$corner.spef
    read_spef -corner $corner $spef_dir/${name}_$corner.spef
  }
}

proc report_corners {title} {
  puts "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.3f ns, hold %.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "  endpoints: [sta::endpoint_violation_count max] miss setup, [sta::endpoint_violation_count min] miss hold"
  puts "  pins over limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "  clock pins: slowest edge %.3f ns at %s" $worst $worst_pin]
}

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GALIUM_ROUTED_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The constraints count the port budgets from the tree's mean arrival, so they
# are read once the clock nets are annotated, and the SPEF again after them
# for the port loads that they set.
extract_corners routed $::env(GALIUM_ROUTED_DB)
set ::clock_tree_built 1
source $::env(GALIUM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/routed_$corner.spef
}
report_corners "Routed database, extracted"

# SNAPSHOT
# Each cell's master, place and nets before the edits, to find what they touched.
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# PORT BRANCHES
# A branch moved by -0.19 to +0.09 ns from the tree stage to routing in
# release 1.2, so each clk_core branch has delay buffers in front, sized here
# on the extracted wires to bring its registers' mean arrival to the mean of
# all flip-flops of the clock at the slow and fast corners. The cfg/irq
# branch hangs on the clk_cfg port and has none.
unit_derates
set clock_means [dict create]
foreach clock {clk_core clk_cfg} {
  dict set clock_means $clock [port_arrivals [register_clocks $clock]]
}
set port_branches {
  s_axis s_axis_* clk_core
  m_axis m_axis_* clk_core
  ld ld_* clk_core
  cfg_irq {cfg_* irq_*} clk_cfg
}
foreach {name patterns clock} $port_branches {
  set delays {}
  for {set index 1} {[set buffer [$block findInst clkbuf_port_${name}_delay_$index]] ne "NULL"} {incr index} {
    lappend delays $buffer
  }
  if {$clock eq "clk_core" && [llength $delays] != 2} {
    error "ECO: port branch $name has [llength $delays] delay buffers, not two"
  }
  if {[llength $delays]} {
    size_port_delays $delays [port_register_clocks $patterns] [dict get $clock_means $clock]
  }
}
source $::env(GALIUM_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/routed_$corner.spef
}

# SLOW CLOCK BRANCHES
# The clock-tree stage splits such branches by the placement estimate. The
# routed wires round a macro can still take a few sinks past the limit, and
# those get the same repair here on extracted parasitics. Sign-off's 150 ps
# at the typical corner is about 0.23 ns at the slow one (the tree's delays
# differ by 1.54), and a branch at 0.27 ns was left at 0.30.
buffer_slow_branches 0.20 100 clkbuf_eco

# SLOW CLOCK NETS
# A clock wire routed round a macro row sets its own edge, which the typical
# corner slows by about 0.80 of the slow one, not by the tree's 0.65 (run 26:
# 905 um of wire between buffers 346 um apart, 188.5 ps at slow and 150.9 ps
# at typical, against 150). So 0.18 ns at slow is the bar for every clock
# net. A buffer that drives a net over it steps up in size until the net is
# under the bar or the buffer is the largest, and a net with one sink that is
# still over it gets a repeater halfway along its routed wire, off the
# macros. The port branches' delay buffers keep the sizes that aim their
# arrival. Wires are redrawn to the new pins below.
proc wire_point_at_half {net step keepouts} {
  set samples {}
  set length 0.0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$code == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if {[llength $previous]} {
      lassign $previous x0 y0
      lassign $point x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      for {set done 0} {$done < $span} {incr done $step} {
        set fraction [expr {double($done) / $span}]
        lappend samples [list [expr {$length + $done}] [expr {round($x0 + $fraction * ($x1 - $x0))}] \
          [expr {round($y0 + $fraction * ($y1 - $y0))}]]
      }
      set length [expr {$length + $span}]
    }
    set previous $point
  }
  set best {}
  foreach sample $samples {
    lassign $sample at x y
    set blocked 0
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set off [expr {abs($at - $length / 2.0)}]
    if {![llength $best] || $off < [lindex $best 0]} {
      set best [list $off $x $y]
    }
  }
  return [list $length [lrange $best 1 2]]
}

set units [$block getDbUnitsPerMicron]
set keepouts [lmap row [macro_rows] {
  lassign $row left bottom right top
  set margin [expr {10 * $units}]
  list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
}]
set stepped 0
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} continue
  if {[string match clkbuf_port_*_delay_* [$driver getName]]} continue
  if {![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size]} continue
  set first_slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
  set slew $first_slew
  set first_size $size
  while {$slew > 0.18 && $size < 16} {
    set size [expr {2 * $size}]
    replace_cell [$driver getName] sg13g2_buf_$size
    set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
  }
  if {$size != $first_size} {
    puts [format "Clock driver: %s on %s from buf_%d to buf_%d, slowest edge %.3f to %.3f ns" \
      [$driver getName] [$net getName] $first_size $size $first_slew $slew]
    incr stepped
  }
  if {$slew <= 0.18 || [llength $sinks] != 1 || [$net getWire] eq "NULL"} continue
  lassign [wire_point_at_half $net [expr {5 * $units}] $keepouts] length point
  if {![llength $point]} {
    error "ECO: clock net [$net getName] at $slew ns has no point off the macros"
  }
  lassign $point x y
  incr repeated
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $sinks \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_repeater_$repeated -net_name clock_repeater_net_$repeated
  puts [format "Clock repeater: %s at %.3f ns over %.0f um of wire, repeater at (%.1f, %.1f)" \
    [$net getName] $slew [expr {$length / $units}] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
puts "Slow clock nets: $stepped drivers resized, $repeated repeaters"

# TIMING REPAIR
# No repair_design here. New and changed nets have no wires in this session,
# so it sized its fanout and long-wire buffers as buf_1, and once routed they
# missed setup on the core reset net and slew at SRAM data inputs.
# The wires of the repaired nets cost 0.05 to 0.11 ns once routed (runs 13a
# and 13b went from +0.006 and +0.093 ns before routing to -0.046 and
# -0.021 ns after), so setup is repaired to 0.2 ns of slack.
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,buffer,clone,split

# SRAM PINS
# A few SRAM pins are over their limits, data outputs whose capture register
# stands 200 um away and data inputs at the end of long nets. Each gets a
# buffer outside the halo at its pin edge, placed after setup repair, which
# would otherwise remove it again.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
foreach line [split $violators \n] {
  if {[string match *VIOLATED* $line] && ![regexp {^\S+\s.*VIOLATED} $line]} {
    error "ECO: violator line not read: $line"
  }
}
set step [expr {25 * [$block getDbUnitsPerMicron]}]
set units [$block getDbUnitsPerMicron]
set buffered {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
  if {"$inst_name/$pin_name" in $buffered} continue
  lappend buffered $inst_name/$pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set y [expr {2 * $y < [$box yMin] + [$box yMax] ? $y - $step : $y + $step}]
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set names [list -buffer_name sram_pin_buffer_[llength $buffered] -net_name sram_pin_net_[llength $buffered]]
  if {[$iterm isOutputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $inst_name/$pin_name]] \
      -location $location {*}$names
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $inst_name/$pin_name] -location $location {*}$names
  }
  puts "SRAM pin: $inst_name/$pin_name buffered"
}

# DRIVERS OVER THEIR CAPACITANCE
# Placement's repair sized a fanout buffer for an estimate, and the routed
# net of one (345 fF on a buf_1 in run 20) went over its 300 fF. A small
# buffer or inverter over its limit becomes the size that drives four times
# as much, and legalization below finds it room.
set resized 0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst getMaster] eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_(1|2)$} $master -> kind size]} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
  replace_cell $inst_name sg13g2_${kind}_[expr {4 * $size}]
  incr resized
}
puts "Drivers over their capacitance: $resized resized"

repair_timing_helper -hold
report_corners "After repair, new and changed nets without wires"

# LEGALIZATION
# Only new and resized cells move. The others stay where they were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# Nets whose pins were changed, moved or resized lose their wires, and the
# detailed router draws them again along the new global routes.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# The detailed router misreads a stored wire that turns at a point with an
# extension, as a diagonal (DRT-1010), and stops. Nets with such points are
# routed again as well.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_POINT_EXT} {
      dict set touched [$net getName] $net
      break
    }
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULT
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
extract_corners eco $::env(RESULTS_DIR)/5_route.odb
report_corners "ECO result, extracted"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators

unit_derates
foreach clock {clk_core clk_cfg} {
  puts [format "Flip-flops of %s: mean clock arrival %.3f ns slow, %.3f fast" $clock {*}[port_arrivals [register_clocks $clock]]]
}
foreach {name patterns clock} $port_branches {
  puts [format "Port registers %s: mean clock arrival %.3f ns slow, %.3f fast" $name \
    {*}[port_arrivals [port_register_clocks $patterns]]]
}

puts "Output paths: [output_hold_cells] hold cells"
