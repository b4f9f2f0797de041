foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# PARASITICS
# Drivers left without parasitics must drive nothing, as the tree's dummy
# loads do.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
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
}

# CONSTRAINTS
unset -nocomplain ::env(GALIUM_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
# The view carries no derate, so neither side is derated here.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

set sources {}
foreach clock [all_clocks] {
  set names {}
  foreach source [get_property $clock sources] {
    lappend names [get_full_name $source]
  }
  puts "clock [get_name $clock] $names"
  lappend sources {*}$names
}
set ports [get_ports -quiet *]
if {![llength $ports]} {
  error "$::env(VIEWS_TOP) has no port"
}
foreach port $ports {
  puts "port [get_full_name $port] [get_property $port direction]"
}
if {[info exists ::env(VIEWS_INSTANCE)]} {
  set pins [get_pins -quiet $::env(VIEWS_INSTANCE)/*]
  if {![llength $pins]} {
    error "no pin matches $::env(VIEWS_INSTANCE)/*"
  }
  foreach pin $pins {
    puts "pin [get_property $pin lib_pin_name] [get_property $pin direction]"
  }
}

# PORT TIMING
# Setup and hold at an input count from the arrival at the port pin to the
# capturing clock's arrival at the register, both from the pins, with the
# register's check added. Clock-to-output counts from the launching clock
# edge at the clock port. For each port and clock the worst endpoint counts.
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc launch {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    error "path tag [$path tag] has no clock"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  foreach transition {rise fall} {
    foreach delay {max min} {
      set worst {}
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          puts "through $name [get_full_name [$end pin]]"
          continue
        }
        # A bound without a clock at its end (set_max_delay to a pin that
        # has no check) gives the view no arc.
        if {[$end target_clk] eq "NULL"} {
          puts "unclocked $name [get_full_name [$end pin]]"
          continue
        }
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$delay eq "max"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set clock [get_name [$end target_clk]]
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {clock found} $worst {
        lassign $found value endpoint
        puts "input $name $transition [expr {$delay eq "max" ? "setup" : "hold"}] $clock [picoseconds $value] $endpoint"
      }
    }
  }
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 100 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set path [$end path]
      lassign [launch $path] clock edge
      set start [[$path start_path] pin]
      if {[sta::Pin_is_top_level_port $start]} {
        puts "through [get_full_name $start] $name"
        continue
      }
      set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $edge]}]
      if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $value [get_full_name $start]]
      }
    }
    dict for {clock found} $worst {
      lassign $found value startpoint
      puts "output $name $transition $clock [picoseconds $value] $startpoint"
    }
  }
}
puts "timing done"
