set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline follows the synthesized area, cells and SRAMs, at 52% in a 3:2
# die, until the RTL freeze fixes it.
set utilization 0.52
set margin_x 10.08
set margin_y 11.34
set site [[ord::get_db] findMaster sg13g2_inv_1]
if {$site eq "NULL"} {
  error "Floorplan: no master sg13g2_inv_1 to take the site from"
}
set site_width [expr {double([[$site getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$site getSite] getHeight]) / $dbu}]

set core_area [expr {$design_area / $utilization}]
set linear [expr {3.0 * $margin_y + 2.0 * $margin_x}]
set die_height [expr {($linear + sqrt($linear * $linear - 6.0 * (4.0 * $margin_x * $margin_y - $core_area))) / 3.0}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr {2.0 * $margin_x + $core_width}] [expr {2.0 * $margin_y + $core_height}]]
puts [format "Floorplan: synthesized area %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $design_area $core_width $core_height [expr {100.0 * $design_area / $core_width / $core_height}]]
