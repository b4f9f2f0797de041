proc microns_squared {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc open_block {path} {
  if {![file isfile $path]} {
    error "database $path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} {
    error "database $path has no block"
  }
  return $block
}

# STARTING UTILIZATION
# The floorplan sizes its core from every instance of the synthesized netlist,
# macros included, so the same sum is read back here.
set synthesized [open_block $::env(TARGETS_SYNTH_ODB)]
set dbu [$synthesized getDbUnitsPerMicron]
set synthesized_area 0.0
set synthesized_cells 0
foreach inst [$synthesized getInsts] {
  set synthesized_area [expr {$synthesized_area + [microns_squared [$inst getMaster] $dbu]}]
  incr synthesized_cells
}

set floorplan [open_block $::env(TARGETS_FLOORPLAN_ODB)]
set dbu [$floorplan getDbUnitsPerMicron]
set core [$floorplan getCoreArea]
set rows [$floorplan getRows]
if {[llength $rows] == 0} {
  error "floorplan $::env(TARGETS_FLOORPLAN_ODB) has no rows"
}
set site [[lindex $rows 0] getSite]
puts [format "figure synthesized_cells %d" $synthesized_cells]
puts [format "figure synthesized_area_um2 %.3f" $synthesized_area]
puts [format "figure core_width_um %.3f" [expr {double([$core dx]) / $dbu}]]
puts [format "figure core_height_um %.3f" [expr {double([$core dy]) / $dbu}]]
puts [format "figure site_width_um %.3f" [expr {double([$site getWidth]) / $dbu}]]
puts [format "figure row_height_um %.3f" [expr {double([$site getHeight]) / $dbu}]]

# HOLD BUFFERS
# Hold repair names its buffers hold<N>, and only hold repair uses the delay
# cells, so either mark counts. Cell area is that of the standard cells with
# a function, without macros, fill, decaps and antenna diodes.
set final [open_block $::env(TARGETS_FINAL_ODB)]
set dbu [$final getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_named 0
set delay_cells 0
foreach inst [$final getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [microns_squared $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  set named [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
  set delay [string match sg13g2_dlygate* [$master getName]]
  incr hold_named $named
  incr delay_cells $delay
  if {$named || $delay} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "figure cell_area_um2 %.3f" $cell_area]
puts [format "figure hold_named_cells %d" $hold_named]
puts [format "figure delay_cells %d" $delay_cells]
puts [format "figure hold_area_um2 %.3f" $hold_area]
puts "figures done"
