set session_corner $::env(CLOCK_TREE_CORNER)
define_corners $session_corner
foreach library $::env(CLOCK_TREE_LIBERTY) {
  read_liberty -corner $session_corner $library
}
read_db $::env(CLOCK_TREE_DATABASE)
set block [ord::get_db_block]

# CONSTRAINTS
unset -nocomplain ::env(GALIUM_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
# Arrivals are reported as the tree's own delays, so the derates of the
# constraints are taken out.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# PARASITICS
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
      puts "unannotated drivers $count"
      continue
    }
    if {[string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "unannotated driver $name is neither a pin nor a port"
      }
      set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    puts "unannotated $name $loads"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The flow's layer RC is set by corner name for slow and fast, and this
  # session holds one corner, so the lines of the other corner are dropped.
  # The typical corner keeps the platform's RC as read above.
  foreach command {set_layer_rc set_wire_rc} {
    rename $command flow_$command
    proc $command {args} [string map [list COMMAND $command] {
      set index [lsearch -exact $args -corner]
      if {$index < 0 || [lindex $args $index+1] eq $::session_corner} {
        flow_COMMAND {*}$args
      }
    }]
  }
  source [file dirname [file normalize [info script]]]/../flow/layer_rc.tcl
  estimate_parasitics -placement
}

# LOOKUPS
# A database name that the timing graph does not hold stops the session.
proc timing_object {command name} {
  set found [$command -quiet $name]
  if {![llength $found]} {
    error "$command finds no $name"
  }
  return $found
}

# CELL KINDS
set kinds {}
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set cell [get_lib_cells -quiet $name]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match sg13g2_antenna* $name]} {
      set kind diode
    } elseif {$cell eq ""} {
      set kind other
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[get_property [timing_object get_cells [$inst getName]] is_clock_gate]} {
      set kind gate
    } elseif {[$master isSequential]} {
      set kind flop
    } else {
      set kind other
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc clock_pin {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set pin [get_lib_pins -quiet $name]
  return [expr {$pin ne "" && [get_property $pin is_clock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc print_slew {name} {
  set pin [timing_object get_pins $name]
  puts [format "slew %s %.6f" $name [get_property $pin slew_max]]
}

# TREE WALK
# Each clock is followed from its port through buffers, inverters and clock
# gates. The part is free until the walk passes a gate, and the level counts
# the buffers and inverters passed.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      error "clock [get_name $clock] comes from [get_full_name $source], which is no port of the block"
    }
    puts "source [get_name $clock] [get_full_name $source]"
    lappend queue [list [get_name $clock] [$port getNet] free 0]
  }
}
set tree_nets {}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] clock net part level
  lappend tree_nets [list $clock $part $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin $name/[[$iterm getMTerm] getName]
    set kind [cell_kind $inst]
    set arrival ""
    switch $kind {
      buffer -
      inverter {
        set output [output_net $inst]
        if {[llength $output] && [loaded [lindex $output 0]]} {
          lappend queue [list $clock [lindex $output 0] $part [expr {$level + 1}]]
          print_slew [lindex $output 1]
        } else {
          set kind load
        }
      }
      gate {
        set output [output_net $inst]
        if {![clock_pin $iterm] || ![llength $output]} {
          set kind other
        } else {
          lappend queue [list $clock [lindex $output 0] gated $level]
          print_slew [lindex $output 1]
        }
      }
      flop -
      macro {
        if {![clock_pin $iterm]} {
          set kind other
        } else {
          set sink [timing_object get_pins $pin]
          set arrival [format "%.6f %.6f" [get_property $sink arrival_min_rise] [get_property $sink arrival_max_rise]]
        }
      }
    }
    print_slew $pin
    puts "node $clock $part $kind $level $name [[$inst getMaster] getName] $pin $arrival"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      puts "node $clock $part port $level [$bterm getName] port [$bterm getName]"
    }
  }
}

# WIRE LENGTH
# Routed nets give their routed length. A net without wires, as before
# routing, gives the half perimeter of its pins.
set units [$block getDbUnitsPerMicron]
set routed {}
foreach item $tree_nets {
  lassign $item clock part net
  if {[$net getWire] ne "NULL"} {
    lappend routed [timing_object get_nets [$net getName]]
  }
}
set lengths {}
if {[llength $routed]} {
  set table [file join $::env(CLOCK_TREE_WORK) wire_length_$session_corner.csv]
  suppress_message GRT 240
  report_wire_length -net $routed -detailed_route -file $table
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[regexp {^drt: (\S+) (\S+) } $line -> name length]} {
      dict set lengths $name $length
    }
  }
  close $file
}
foreach item $tree_nets {
  lassign $item clock part net
  set name [$net getName]
  if {[dict exists $lengths $name]} {
    puts "net $clock $part routed [dict get $lengths $name] $name"
  } else {
    set box [$net getTermBBox]
    puts [format "net %s %s estimate %.3f %s" $clock $part [expr {double([$box dx] + [$box dy]) / $units}] $name]
  }
}

# PORT REGISTERS
# The registers that capture an input port or launch an output port, found
# in the timing graph.
set ports {}
foreach pattern $::env(CLOCK_TREE_PORTS) {
  lappend ports {*}[timing_object get_ports $pattern]
}
foreach port $ports {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin]} {
      if {[get_full_name $pin] ne $name} {
        puts "through $name [get_full_name $pin]"
      }
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      puts "register $name [$inst getName] [get_full_name $pin]"
    } else {
      puts "unchecked $name [$inst getName] [get_full_name $pin]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts "port [$bterm getName] [$bterm getIoType]"
}
puts "clock tree done"
