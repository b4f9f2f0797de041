read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# LIBRARIES
read_liberty $::env(VIEWS_CELL_LIBERTY)
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
foreach macro $macros {
  read_liberty $::env(VIEWS_MACRO_LIBERTY)/${macro}_$::env(VIEWS_MACRO_CORNER).lib
}

# PARASITICS
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The model is written from a copy of the functional constraints without
# set_driving_cell and set_load. write_timing_model counts the driving cell of
# the clock ports into every arc. An output's load is counted in its arrival,
# and the clock-to-output table then adds the chip's load on top, so the
# constraints' load would be counted twice.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
if {[regexp -line {^\s*(set_driving_cell|set_load)\M.*\\$} $text]} {
  error "set_driving_cell or set_load continues on the next line in $::env(VIEWS_SDC)"
}
set dropped [regsub -all -line {^\s*(set_driving_cell|set_load)\M.*$} $text "" text]
if {!$dropped} {
  error "no set_driving_cell or set_load line to drop in $::env(VIEWS_SDC)"
}
set copy [open $::env(VIEWS_MODEL_SDC) w]
puts $copy $text
close $copy
puts "dropped $dropped line(s)"

# The functional mode holds scan_en and test_mode at 0 only outside the flow.
unset -nocomplain ::env(GALIUM_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)

# MODEL
write_timing_model -library_name [$block getName]_$::env(VIEWS_CORNER) -cell_name [$block getName] \
  $::env(VIEWS_LIBERTY)

# AREA
# write_timing_model gives the sum of the cell areas, fill included. A chip's
# area roll-up needs the block's footprint, so the model takes the outline's
# area, which is the LEF's SIZE.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set outline [format %.6f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
set model [open $::env(VIEWS_LIBERTY)]
set text [read $model]
close $model
if {[regsub -all -line {^(\s*area\s*:\s*)[-+0-9.eE]+\s*;?\s*$} $text "\\1$outline;" text] != 1} {
  error "$::env(VIEWS_LIBERTY) must hold exactly one area"
}
set model [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $model $text
close $model
puts "area $outline um2"
