set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$buffer_master eq "NULL"} {
  error "Scan: no master sg13g2_buf_2"
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop whose output feeds one flop's data input and nothing else may be a
# synchronizer's first stage, which must not drive a scan output.
proc ::feeds_one_flop {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}
}

proc ::serpentine {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -real -index 1 [lrange $flops $half end]]
}

# FLOPS BY CLOCK
set domains [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "Scan: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
dict for {clock flops} $domains {
  if {![llength $flops]} {
    error "Scan: no sg13g2_sdf* flop on $clock"
  }
}

# FLOPS THAT THE RESET CLEARS
# A scan output must be known after reset, so each chain ends on a flop that
# the reset clears. With both reset ports held low, a flop is cleared when its
# RESET_B is low, or when its D input is constant and every clock gate before
# it is open. Each flop found is then held at that value and the search
# repeats. Level 0 finds the reset synchronizers, level 1 the registered core
# reset and the asynchronously cleared clk_cfg flops, and level 2 the
# synchronously reset registers. The shortest core reset of the specification
# clears levels 1 and 2.
proc ::clock_runs {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm GATE] ne "NULL"} {
      set enable [sta::find_pin "[string map {\\ {}} [$source getName]]/GATE"]
      if {[sta::pin_sim_logic_value $enable] ne "1"} {
        return 0
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  return 0
}

set reset_ports [get_ports -quiet {rst_core_n rst_cfg_n}]
if {[llength $reset_ports] != 2} {
  error "Scan: rst_core_n and rst_cfg_n match [llength $reset_ports] ports"
}
set_case_analysis 0 $reset_ports
set cleared [dict create]
set held {}
for {set level 0} {$level < 3} {incr level} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $cleared $inst]} continue
    set name [get_full_name $cell]
    set reset [sta::find_pin $name/RESET_B]
    set data [sta::find_pin $name/D]
    if {$reset ne "NULL" && [sta::pin_sim_logic_value $reset] eq "0"} {
      lappend found $inst $name 0
    } elseif {$data ne "NULL" && [sta::pin_sim_logic_value $data] in {0 1} && [clock_runs $inst]} {
      lappend found $inst $name [sta::pin_sim_logic_value $data]
    }
  }
  foreach {inst name value} $found {
    set output [sta::find_pin $name/Q]
    set_case_analysis $value $output
    lappend held $output
    dict set cleared $inst $level
  }
}
foreach output $held {
  unset_case_analysis $output
}
unset_case_analysis $reset_ports

set ::chain_ends [dict create]
dict for {inst level} $cleared {
  if {$level > 0} {
    dict set ::chain_ends $inst $level
  }
}
puts "Scan: [dict size $::chain_ends] flops that the reset clears may end a chain"

proc ::may_end_chain {inst} {
  expr {[dict exists $::chain_ends $inst] && ![feeds_one_flop $inst]}
}

# CHAIN ORDER
# Eight chains on clk_core in horizontal bands and one on clk_cfg. Each runs
# west along the lower half of its band and back east along the upper half,
# so that it starts and ends near the scan ports on the east edge.
set chains {}
set core_flops [lsort -real -index 2 [dict get $domains clk_core]]
set band [expr {int(ceil([llength $core_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [serpentine [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
}
lappend chains [serpentine [dict get $domains clk_cfg]]

# CHAIN ENDS
# Each chain ends on its last flop that may end a chain. A band without one
# takes the nearest such flop of another band of its clock, which is not the
# end of that band's own chain.
set chains [lmap chain $chains { lmap flop $chain { lindex $flop 0 } }]
set ends {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set members [lindex $chains $index]
  set end -1
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {[may_end_chain [lindex $members $last]]} {
      set end $last
      break
    }
  }
  if {$end >= 0} {
    lappend ends [lindex $members $end]
    lset chains $index [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    continue
  }
  lassign [[lindex $members end] getLocation] x y
  set nearest {}
  set distance inf
  set others {}
  if {$index < 8} {
    set others [lsearch -all -inline -not {0 1 2 3 4 5 6 7} $index]
  }
  foreach other $others {
    foreach inst [lindex $chains $other] {
      if {$inst in $ends || ![may_end_chain $inst]} continue
      lassign [$inst getLocation] u v
      if {abs($u - $x) + abs($v - $y) < $distance} {
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        set nearest [list $other $inst]
      }
    }
  }
  if {$nearest eq ""} {
    error "Scan: no flop that the reset clears can end chain $index"
  }
  lassign $nearest other inst
  set donor [lindex $chains $other]
  lset chains $other [lreplace $donor [lsearch -exact $donor $inst] [lsearch -exact $donor $inst]]
  lset chains $index [concat $members [list $inst]]
  lappend ends $inst
}

# STITCHING
set index 0
foreach members $chains {
  set scan_in_port [$block findBTerm "scan_in\[$index\]"]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in_port eq "NULL" || $port eq "NULL"} {
    error "Scan: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set scan_in [$scan_in_port getNet]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set input_net [odb::dbNet_create $block "scan_in_net_$index"]
  [$input_buffer findITerm A] connect $scan_in
  [$input_buffer findITerm X] connect $input_net
  lassign [[lindex $members 0] getLocation] x y
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED

  set previous $input_net
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set driver [driver_of [$port getNet]]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set output_buffer [$driver getInst]
    set constant [[$output_buffer findITerm A] getNet]
    [$output_buffer findITerm A] disconnect
  } else {
    # The RTL ties the scan outputs low and a tie serves up to eight pins,
    # so the port leaves the constant net for a net of its own.
    set constant [$port getNet]
    $port disconnect
    set output_net [odb::dbNet_create $block "scan_out_net_$index"]
    $port connect $output_net
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$output_buffer findITerm X] connect $output_net
    lassign [[lindex $members end] getLocation] x y
    $output_buffer setLocation $x $y
    $output_buffer setPlacementStatus PLACED
  }
  [$output_buffer findITerm A] connect $previous

  # A constant net left with nothing to drive goes, with its tie.
  if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
    set pins [$constant getITerms]
    set tie [expr {[llength $pins] == 1 ? [[lindex $pins 0] getInst] : "NULL"}]
    if {[llength $pins] == 0 || ($tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]])} {
      if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $constant
    }
  }

  puts "Scan: chain $index has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr index
}

