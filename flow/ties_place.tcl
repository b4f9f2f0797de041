# Global placement has spread the pins that share a tie, so the tie pins are
# grouped again by place, eight to a tie, and each tie goes to the middle of
# its pins. The pins of a macro are grouped apart from all others, since a
# group that spans two facing SRAM edges routes around the macros.
set block [ord::get_db_block]
set fanout_limit 8

source $::env(GALIUM_FLOW)/place_groups.tcl

foreach {master_name output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "Ties: no master $master_name"
  }
  set ties {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set owner [expr {[[$iterm getInst] isBlock] ? [[$iterm getInst] getName] : "cells"}]
      dict lappend pins $owner [list $x $y $iterm]
    }
  }

  set groups {}
  dict for {owner owned} $pins {
    lappend groups {*}[groups_by_place $owned $fanout_limit [expr {20 * [$block getDbUnitsPerMicron]}]]
  }
  set index 0
  foreach group $groups {
    if {$index < [llength $ties]} {
      set tie [lindex $ties $index]
      set net [[$tie findITerm $output] getNet]
    } else {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${master_name}_placed_$index"]
      set net [odb::dbNet_create $block "${master_name}_placed_net_$index"]
      [$tie findITerm $output] connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin x y iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr index
  }

  foreach tie [lrange $ties $index end] {
    set net [[$tie findITerm $output] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "Ties: [llength [concat {*}[dict values $pins]]] pins on $index $master_name cells, grouped by place"
}
