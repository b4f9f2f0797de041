# SRAM READ CAPTURE
# Each SRAM data output drives one capture register, and global placement
# leaves that register where its loads pull it, up to 250 um from the pin.
# With the routed wire and its antenna diode one such pin reached 64.3 fF
# against its 64 fF limit. Every capture register is therefore moved in front
# of its pin, just outside the halo, in two staggered rows, and legalization
# and repair place the rest of the logic around it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clearance [expr {round(42 * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set macros 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  incr macros
  set box [$macro getBBox]
  set stagger 0
  foreach pin [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [$macro getITerms]] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set below [expr {2 * $y < [$box yMin] + [$box yMax]}]
    foreach sink [[$pin getNet] getITerms] {
      set register [$sink getInst]
      if {![$sink isInputSignal] || ![[$register getMaster] isSequential]} continue
      set width [[$register getMaster] getWidth]
      set offset [expr {$clearance + ($stagger % 2) * $row_height}]
      if {$below} {
        set row_y [expr {[$box yMin] - $offset - $row_height}]
      } else {
        set row_y [expr {[$box yMax] + $offset}]
      }
      $register setLocation [expr {$x - $width / 2}] $row_y
      incr stagger
      incr moved
    }
  }
}
if {!$macros} {
  error "SRAM capture: no instance of a block master"
}
puts "SRAM capture: $moved registers moved to their pins"
