set root $::env(GALIUM_ROOT)
set results $::env(GALIUM_RESULTS)
set database [expr {[info exists ::env(GALIUM_ODB)] ? $::env(GALIUM_ODB) : "$results/3_place.odb"}]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# DESIGN AND CONSTRAINTS
read_db $database
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_views/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Every object query of the constraints must find something, and so must each
# pattern of a query that lists several, since the query as a whole still
# finds the others.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    } elseif {"-of_objects" ni $args && [llength [lindex $args end]] > 1} {
      foreach pattern [lindex $args end] {
        if {![llength [::checked_COMMAND -quiet {*}[lrange $args 0 end-1] [list $pattern]]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $root/constraints/galium_vdsp8_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
check {[llength $unmatched] == 0} "every SDC query matches an object ([join $unmatched {, }])"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc microns {value} {
  expr {$value / $::dbu}
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 1.5) <= 0.015} [format "outline %.2f x %.2f um has the ratio 3:2 within 1%% (%.3f)" \
  [microns [$die dx]] [microns [$die dy]] $ratio]

set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $results/1_synth.odb
set synthesized_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# The outline is the one fixed at the RTL freeze, sized there at 52% from
# its synthesis, so the synthesized area fills the core to that utilization.
check {[$die dx] == round(1923.36 * $dbu) && [$die dy] == round(1281.42 * $dbu)} [format \
  "outline %.2f x %.2f um is the RTL freeze's 1923.36 x 1281.42 um" [microns [$die dx]] [microns [$die dy]]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$synthesized_area / $core_area}]
check {abs($utilization - 0.52) <= 0.005} [format "utilization %.2f%% (synthesized %.0f um2 over core %.0f um2) is 52%% within 0.5 points" \
  [expr {100.0 * $utilization}] $synthesized_area $core_area]

# MACROS
# Unit, orientation, and the corner or edge of the core that its macro keeps.
# A unit's macro is the one block instance below it, at any depth.
set plan {
  u_coef_bank0 R0 north_west
  u_coef_bank1 R0 north_east
  u_state_bank0 MX centre
  u_state_bank1 R0 centre
  u_frame_buffer MX south_west
  u_op_store MX south_east
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 6} "six macros placed ([llength $macros])"

set row [expr {3.78 * $dbu}]
set macro_gap [expr {round(1.80 * $dbu)}]
set site [expr {0.48 * $dbu}]
set unit_macros [dict create]
foreach {unit orientation place} $plan {
  set found {}
  foreach inst $macros {
    if {[string match "*$unit/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  check {[llength $found] == 1} "one macro matches *$unit/* ([llength $found])"
  if {[llength $found] != 1} continue
  set inst [lindex $found 0]
  set name [$inst getName]
  dict set unit_macros $unit $inst
  set box [$inst getBBox]
  check {[$inst getOrient] eq $orientation} "$name is $orientation ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed ([$inst getPlacementStatus])"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  check {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} "$name is on the manufacturing grid"
  check {([$box yMin] - [$core yMin]) % round($row) == 0} [format "%s stands on the row grid (lower edge %.2f um)" \
    $name [microns [$box yMin]]]
  switch $place {
    north_west { set kept [expr {[$box xMin] - [$core xMin] < $site && [$core yMax] - [$box yMax] < $row}] }
    north_east { set kept [expr {[$core xMax] - [$box xMax] < $site && [$core yMax] - [$box yMax] < $row}] }
    south_west { set kept [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}] }
    south_east { set kept [expr {[$core xMax] - [$box xMax] < $site && [$box yMin] == [$core yMin]}] }
    centre { set kept [expr {abs(([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])) <= 2 * $site}] }
  }
  check $kept "$name keeps the $place of the core"
}
if {[dict exists $unit_macros u_state_bank0] && [dict exists $unit_macros u_state_bank1]} {
  set upper [dict get $unit_macros u_state_bank0]
  set lower [dict get $unit_macros u_state_bank1]
  set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
  check {$gap >= $macro_gap && $gap < $macro_gap + $row && [[$upper getBBox] xMin] == [[$lower getBBox] xMin]} [format \
    "state bank 0 stands above bank 1, the NW.b1 spacing apart on the row grid (%.2f um)" [microns $gap]]
} else {
  check 0 "state bank 0 stands above bank 1 (a bank has no macro)"
}

# The SRAMs draw NWell and Metal4 up to their edges. The kit's NW.b1 spacing
# (1.80 um) is the widest of its rules for the layers there.
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    check {$apart >= $macro_gap} [format "%s and %s stand at least 1.80 um apart (%.2f um)" \
      [$first getName] [$second getName] [microns $apart]]
  }
}

# HALOS
# 40 um on the pin edge (south in R0, north in MX) and 20 um on the others,
# each held by a hard placement blockage, with no cell inside.
foreach inst $macros {
  set box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set left [expr {max([$core xMin], [$box xMin] - round(20 * $dbu))}]
  set right [expr {min([$core xMax], [$box xMax] + round(20 * $dbu))}]
  set bottom [expr {max([$core yMin], [$box yMin] - round(($pins_north ? 20 : 40) * $dbu))}]
  set top [expr {min([$core yMax], [$box yMax] + round(($pins_north ? 40 : 20) * $dbu))}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $left && [$area xMax] >= $right && [$area yMin] <= $bottom && [$area yMax] >= $top} {
      set covered 1
    }
  }
  check $covered "[$inst getName] has its halo as a placement blockage"
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set area [$cell getBBox]
    if {[$area xMax] > $left && [$area xMin] < $right && [$area yMax] > $bottom && [$area yMin] < $top} {
      incr intruders
    }
  }
  check {$intruders == 0} "no cell inside the halo of [$inst getName] ($intruders)"
}

# PINS
set order {}
set table [open $root/flow/pins.tsv]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [split $line "\t"] edge pin
  dict lappend order $edge $pin
}
close $table

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
check {[llength [concat {*}[dict values $order]]] == $signal_ports} \
  "pins.tsv lists every signal port ([llength [concat {*}[dict values $order]]] of $signal_ports)"

dict for {edge pins} $order {
  set expected_layer [expr {$edge in {south north} ? "Metal2" : "Metal3"}]
  set previous -1
  set misplaced {}
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      lappend misplaced $pin
      continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    switch $edge {
      south { set on_edge [expr {[$shape yMin] == [$die yMin]}]; set along [$shape xMin] }
      north { set on_edge [expr {[$shape yMax] == [$die yMax]}]; set along [$shape xMin] }
      west { set on_edge [expr {[$shape xMin] == [$die xMin]}]; set along [$shape yMin] }
      east { set on_edge [expr {[$shape xMax] == [$die xMax]}]; set along [$shape yMin] }
    }
    if {!$on_edge || [[$shape getTechLayer] getName] ne $expected_layer || $along <= $previous} {
      lappend misplaced $pin
    }
    set previous $along
  }
  check {[llength $misplaced] == 0} "[llength $pins] pins on the $edge edge on $expected_layer in table order ([lrange $misplaced 0 7])"
}

# SOUTH SPAN
# The stream and load pins must fit between the frame buffer and the op list,
# outside their 20 um side halos.
set first_x {}
set last_x {}
foreach pin [dict get $order south] {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {$first_x eq "" || [$shape xMin] < $first_x} { set first_x [$shape xMin] }
      if {$last_x eq "" || [$shape xMax] > $last_x} { set last_x [$shape xMax] }
    }
  }
}
if {[dict exists $unit_macros u_frame_buffer] && [dict exists $unit_macros u_op_store]} {
  set frame_box [[dict get $unit_macros u_frame_buffer] getBBox]
  set ops_box [[dict get $unit_macros u_op_store] getBBox]
  set span_low [expr {[$frame_box xMax] + 20 * $dbu}]
  set span_high [expr {[$ops_box xMin] - 20 * $dbu}]
  check {$first_x ne "" && $first_x >= $span_low && $last_x <= $span_high} [format \
    "south pins within the %.1f um between the frame buffer and the op list (they take %.1f um)" \
    [expr {($span_high - $span_low) / double($dbu)}] \
    [expr {$first_x eq "" ? 0 : ($last_x - $first_x) / double($dbu)}]]
} else {
  check 0 "south pins between the frame buffer and the op list (one of them has no macro)"
}

# ROUTING LAYERS
set settings [open $root/flow/config.mk]
set config [read $settings]
close $settings
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config -> lowest
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> highest
check {[info exists lowest] && $lowest in {Metal1 Metal2}} "signal routing starts at Metal1 or Metal2 ([expr {[info exists lowest] ? $lowest : {unset}}])"
check {[info exists highest] && $highest eq "Metal5"} "signal routing ends at Metal5 ([expr {[info exists highest] ? $highest : {unset}}])"

set top_metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          incr top_metal
        }
      } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
}
check {$top_metal == 0} "nothing drawn on TopMetal2 ($top_metal shapes)"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  check {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"} "$supply block pins are TopMetal1 straps ([lsort -unique $layers])"
}

# SCAN
# Repair buffers the scan enable like any other net, so its tree counts too.
set scan_enable_nets {}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "no port scan_en with a net"
}
set nets [list [$scan_enable getNet]]
while {[llength $nets]} {
  set nets [lassign $nets current]
  dict set scan_enable_nets $current 1
  foreach iterm [$current getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set plain {}
set loose {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name] || [string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {![dict exists $scan_enable_nets [[$inst findITerm SCE] getNet]]} {
      lappend loose [$inst getName]
    }
  }
}
check {[llength $plain] == 0} "every flip-flop is a scan flop, $scan_flops in all ([llength $plain] others: [lrange $plain 0 4])"
check {[llength $loose] == 0} "every scan enable is on scan_en ([llength $loose] not: [lrange $loose 0 4])"

# Chains: from each scan input along scan data, through buffers only, to its scan output on one clock.
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [$iterm getInst]
      } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chains 0
set chained 0
for {set index 0} {$index < 9} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "no port scan_in\[$index\] with a net"
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set end ""
  while {$length <= $scan_flops} {
    set next [scan_successor $net]
    if {[llength $next] != 1} break
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    lappend clocks [clock_root [[$next findITerm CLK] getNet]]
    set net [[$next findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$end eq "scan_out\[$index\]" && $length > 0 && [llength $clocks] == 1} {
    incr chains
    incr chained $length
  }
  puts [format "      chain %d: %d flops to '%s' on %s" $index $length $end $clocks]
}
check {$chains == 9 && $chained == $scan_flops} "nine scan chains, each on one clock, hold all $scan_flops scan flops ($chains chains, $chained flops)"

# PLACEMENT AND SUPPLY
set illegal [catch {check_placement -verbose} message]
check {!$illegal} "placement is legal $message"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $unconnected] == 0} "every supply pin is connected ([llength $unconnected]: [lrange $unconnected 0 4])"
foreach supply {VDD VSS} {
  set broken [catch {check_power_grid -net $supply} message]
  check {!$broken} "the $supply grid reaches every instance $message"
}

# TIMING CONSTRAINTS
set report [file join [file dirname $database] check_setup.txt]
check_setup -verbose > $report
set findings [open $report]
set warnings [lsearch -all -inline [split [read $findings] "\n"] Warning*]
close $findings
check {[llength $warnings] == 0} "check_setup finds no unconstrained endpoint, missing delay, unclocked register or loop ([join $warnings { }])"

puts "$failures failed"
if {$failures} {
  exit 1
}
