read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_CELL_LEF)
read_lef $::env(VIEWS_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# BLOCK MASTER
set masters {}
foreach library [$db getLibs] {
  foreach candidate [$library getMasters] {
    if {[$candidate isBlock]} {
      lappend masters $candidate
    }
  }
}
if {[llength $masters] != 1} {
  error "$::env(VIEWS_LEF) must hold exactly one block macro, found [llength $masters]"
}
set master [lindex $masters 0]
set width [$master getWidth]
set height [$master getHeight]
puts "macro [$master getName] [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"

# TEST DIE
# The margin is a multiple of 0.42 and 0.48 um, so the block's origin lies on
# the preferred tracks of every signal layer, as a chip would place it.
set margin [expr {round(20.16 * $dbu)}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip pin_access_trial]
$block setDefUnits $dbu
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set instance [odb::dbInst_create $block $master block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM

# IO PINS AND NETS
# Each signal pin gets a net to an IO pin of the same layer and size on the
# die edge that faces it, straight across the margin. A pin that touches no
# edge of the outline is led to the nearest one.
set sides {west 0 south 0 east 0 north 0 inside 0}
set layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set mpin [lindex [$mterm getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [$shape getTechLayer]
  dict incr layers [$layer getName]
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  set distances [list west $x0 south $y0 east [expr {$width - $x1}] north [expr {$height - $y1}]]
  set side west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  if {[dict get $distances $side] == 0} {
    dict incr sides $side
  } else {
    dict incr sides inside
    puts "inside $name [$layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]\
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}], led to the $side edge"
  }
  switch $side {
    west {set box [list 0 [expr {$y0 + $margin}] [expr {$x1 - $x0}] [expr {$y1 + $margin}]]}
    east {set box [list [expr {$die_width - ($x1 - $x0)}] [expr {$y0 + $margin}] $die_width [expr {$y1 + $margin}]]}
    south {set box [list [expr {$x0 + $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 - $y0}]]}
    north {set box [list [expr {$x0 + $margin}] [expr {$die_height - ($y1 - $y0)}] [expr {$x1 + $margin}] $die_height]}
  }

  set net [odb::dbNet_create $block $name]
  [$instance findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}
puts "sides $sides"
puts "layers $layers"
ord::design_created

# TRACKS
# The platform's own tracks, which a chip on this platform starts from.
source $::env(VIEWS_TRACKS)

# ROUTING
# A pin without an access point stops pin_access with DRT-0073, so each step
# runs only when the one before it has finished.
set bottom [lindex $::env(VIEWS_SIGNAL_LAYERS) 0]
set top [lindex $::env(VIEWS_SIGNAL_LAYERS) end]
set_routing_layers -signal $bottom-$top
set failed 0
foreach step [list pin_access "global_route -verbose" \
  "detailed_route -output_drc $::env(VIEWS_DRC_REPORT) -verbose 1"] {
  if {[catch {{*}$step} message]} {
    puts "failed [lindex $step 0]: $message"
    set failed 1
    break
  }
}
if {!$failed} {
  puts "violations [drt::detailed_route_num_drvs]"
}

# WIRES AT BOTH PINS
# A net counts as routed when a point of its wire, on the pin's layer, lies
# on the block pin and another on the IO pin.
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "unrouted $name"
    continue
  }
  set targets {}
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [odb::new_Rect [expr {[$shape xMin] + $margin}] [expr {[$shape yMin] + $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        lappend targets [list block [[$shape getTechLayer] getName] $box]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set box [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend targets [list edge [[$shape getTechLayer] getName] $box]
      }
    }
  }
  set reached {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
    lassign [$decoder getPoint] x y
    foreach target $targets {
      lassign $target end layer box
      if {[[$decoder getLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
          && [$box yMin] <= $y && $y <= [$box yMax]} {
        dict set reached $end 1
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  foreach end {block edge} {
    if {![dict exists $reached $end]} {
      puts "open $name at the $end pin"
    }
  }
}
puts "nets [llength [$block getNets]]"
puts "trial done"
