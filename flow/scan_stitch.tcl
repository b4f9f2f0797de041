set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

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

# STITCHING
set index 0
foreach chain $chains {
  set members [lmap flop $chain { lindex $flop 0 }]
  if {[feeds_one_flop [lindex $members end]]} {
    for {set last [expr {[llength $members] - 2}]} {$last > 0} {incr last -1} {
      if {![feeds_one_flop [lindex $members $last]]} break
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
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

  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $scan_out]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set output_buffer [$driver getInst]
    set constant [[$output_buffer findITerm A] getNet]
    [$output_buffer findITerm A] disconnect
  } else {
    set constant NULL
    if {$driver ne "NULL"} {
      set former [$driver getInst]
      $driver disconnect
      if {[string match sg13g2_tie* [[$former getMaster] getName]]} {
        odb::dbInst_destroy $former
      }
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$output_buffer findITerm X] connect $scan_out
    lassign [[lindex $members end] getLocation] x y
    $output_buffer setLocation $x $y
    $output_buffer setPlacementStatus PLACED
  }
  [$output_buffer findITerm A] connect $previous

  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
    set tie [lindex [$constant getITerms] 0]
    if {[string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $constant
    }
  }

  puts "Scan: chain $index has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr index
}

