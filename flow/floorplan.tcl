# TIE CELLS
source $::env(GALIUM_FLOW)/ties.tcl

# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# MACRO PLAN
# Pins of both SRAM masters lie on their south edge in R0, so MX turns them north.
# Each entry: unit, master, orientation, lower-left corner.
set wide RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow RM_IHPSG13_1P_256x32_c2_bm_bist
foreach master_name [list $wide $narrow] {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "Floorplan: no master $master_name in the libraries"
  }
}
set wide_width [expr {[[[ord::get_db] findMaster $wide] getWidth] / double($dbu)}]
set wide_height [expr {[[[ord::get_db] findMaster $wide] getHeight] / double($dbu)}]
set narrow_width [expr {[[[ord::get_db] findMaster $narrow] getWidth] / double($dbu)}]

set south_band 150.0
set west_x $core_x0
set east_x [snap [expr {$core_x1 - $wide_width}] $core_x0 $site_width]
set north_y [snap [expr {$core_y1 - $wide_height}] $core_y0 $row_height]
set state_x [snap [expr {($core_x0 + $core_x1 - $wide_width) / 2.0}] $core_x0 $site_width]
set state_y [snap [expr {$core_y0 + $wide_height + $south_band}] $core_y0 $row_height]
set ops_x [snap [expr {$core_x1 - $narrow_width}] $core_x0 $site_width]

# The SRAMs draw NWell up to their top edge, and the two state banks face each
# other with that edge, so bank 0 stands the kit's NW.b1 spacing (1.80 um)
# above bank 1, rounded up to the row grid.
set macro_gap 1.80
set state_upper_y [expr {$core_y0 + ceil(($state_y + $wide_height + $macro_gap - $core_y0) / $row_height - 1e-6) * $row_height}]

set macro_plan [list \
  u_coef_bank0 $wide R0 $west_x $north_y \
  u_coef_bank1 $wide R0 $east_x $north_y \
  u_state_bank0 $wide MX $state_x $state_upper_y \
  u_state_bank1 $wide R0 $state_x $state_y \
  u_frame_buffer $wide MX $west_x $core_y0 \
  u_op_store $narrow MX $ops_x $core_y0]

# MACROS BY UNIT
# A unit's macro is the one block instance below it, at any depth.
set block_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_instances $inst
  }
}
if {[llength $block_instances] != [llength $macro_plan] / 5} {
  error "Floorplan: found macros {[lmap inst $block_instances {$inst getName}]}, the plan has [expr {[llength $macro_plan] / 5}]"
}
set macros [dict create]
foreach {unit master orientation x y} $macro_plan {
  set pattern "*$unit/*"
  set found {}
  foreach inst $block_instances {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] macros match $pattern, the plan needs one of $master"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "Floorplan: [$inst getName] is a [[$inst getMaster] getName], the plan needs $master"
  }
  dict set macros $unit $inst
}

# MACRO PLACEMENT
set halo_side 20.0
set halo_pins 40.0
foreach {unit master orientation x y} $macro_plan {
  set inst [dict get $macros $unit]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $halo_side}]
  set right [expr {[$box xMax] / double($dbu) + $halo_side}]
  if {$orientation eq "R0"} {
    set bottom [expr {[$box yMin] / double($dbu) - $halo_pins}]
    set top [expr {[$box yMax] / double($dbu) + $halo_side}]
  } else {
    set bottom [expr {[$box yMin] / double($dbu) - $halo_side}]
    set top [expr {[$box yMax] / double($dbu) + $halo_pins}]
  }
  set left [expr {max($left, $core_x0)}]
  set right [expr {min($right, $core_x1)}]
  set bottom [expr {max($bottom, $core_y0)}]
  set top [expr {min($top, $core_y1)}]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  puts [format "Floorplan: %s %s at (%.2f %.2f), halo %.1f to %.1f, %.1f to %.1f" \
    $name $orientation $x $y $left $right $bottom $top]
}

# PIN PLACEMENT
set fb_box [[dict get $macros u_frame_buffer] getBBox]
set ops_box [[dict get $macros u_op_store] getBBox]
set coef0_box [[dict get $macros u_coef_bank0] getBBox]
set coef1_box [[dict get $macros u_coef_bank1] getBBox]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set spans [dict create \
  south [list [expr {[$fb_box xMax] / double($dbu) + $halo_side}] [expr {[$ops_box xMin] / double($dbu) - $halo_side}]] \
  west [list [expr {[$fb_box yMax] / double($dbu) + $halo_pins}] [expr {[$coef0_box yMin] / double($dbu) - $halo_pins}]] \
  east [list [expr {[$ops_box yMax] / double($dbu) + $halo_pins}] [expr {[$coef1_box yMin] / double($dbu) - $halo_pins}]]]

set pins [dict create south {} west {} east {}]
set table [open $::env(GALIUM_PINS)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [split $line "\t"] edge pin
  dict lappend pins $edge $pin
}
close $table

set listed [concat {*}[dict values $pins]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "Floorplan: port [$bterm getName] is missing from $::env(GALIUM_PINS)"
  }
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  error "Floorplan: $::env(GALIUM_PINS) lists [llength $listed] pins, the design has [llength [$block getBTerms]]"
}

dict for {edge names} $pins {
  lassign [dict get $spans $edge] low high
  if {$edge eq "south"} {
    set layer Metal2
    set track 0.48
    set size {0.20 1.00}
  } else {
    set layer Metal3
    set track 0.42
    set size {1.00 0.20}
  }
  set count [llength $names]
  set pitch [expr {floor(min(($high - $low) / $count, 4.8) / $track) * $track}]
  set first [snap [expr {($low + $high - ($count - 1) * $pitch) / 2.0}] 0.0 $track]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0.0] }
      west { set location [list 0.0 $along] }
      east { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Floorplan: %d pins on the %s edge from %.2f at a pitch of %.2f um" $count $edge $first $pitch]
}
