set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline was fixed at the eight-thread RTL freeze, from 1,245,584 um2 of
# synthesized area, cells and SRAMs, at 52% in a 3:2 die (specification,
# Floorplan). Utilization follows the cell area from here on.
set margin_x 10.08
set margin_y 11.34
set core_width 1903.20
set core_height 1258.74

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2.0 * $margin_x + $core_width}] [expr {2.0 * $margin_y + $core_height}]]
puts [format "Floorplan: synthesized area %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $design_area $core_width $core_height [expr {100.0 * $design_area / $core_width / $core_height}]]
