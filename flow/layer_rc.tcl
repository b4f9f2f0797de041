# Sign-off times the slow corner with 12% more wire capacitance than its
# extraction rules give and the fast corner with 12% less. The platform's
# layer parasitics are read here once for each corner with the same scale,
# so that placement, the tree and global routing see the wires as sign-off
# does. With one set for both corners the routed database lost 0.15 to
# 0.34 ns of setup from the placement estimate to sign-off.
set table [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $table] \n]
close $table

foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
      lset arguments $index+1 [expr {[lindex $arguments $index+1] * $scale}]
      incr scaled
    }
    $command {*}$arguments -corner $corner
  }
  if {!$scaled} {
    error "Layer RC: no set_layer_rc or set_wire_rc line with -capacitance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}
