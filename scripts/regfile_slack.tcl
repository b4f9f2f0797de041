set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(REGFILE_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REGFILE_DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built $::env(REGFILE_CLOCK_TREE)
read_sdc $::env(REGFILE_SDC)
puts "before parasitics"
report_parasitic_annotation
if {$::env(REGFILE_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach corner $corners spef $::env(REGFILE_PARASITICS) {
    read_spef -corner $corner $spef
  }
}
puts "after parasitics"
report_parasitic_annotation

# GROUPS
set groups {}
set missing 0
set table [open $::env(REGFILE_GROUPS)]
while {[gets $table line] >= 0} {
  lassign $line group role name
  if {$role ni {from to}} continue
  if {$role eq "from"} {
    set object [get_cells -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] == 0} {
    incr missing
    dict incr absent $group,$role
    continue
  }
  dict lappend groups $group,$role $object
}
close $table
# Without its startpoints a group would be timed from anywhere.
if {[info exists absent]} {
  dict for {key count} $absent {
    if {![dict exists $groups $key]} {
      error "group [string map {, { }} $key]: none of its $count objects is in the database"
    }
  }
}
puts "missing $missing"
if {[info exists absent]} {
  dict for {key count} $absent {
    puts "absent $key $count"
  }
}

# WORST PATHS
proc worst {group corner delay} {
  set options [list -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[dict exists $::groups $group,from]} {
    lappend options -from [dict get $::groups $group,from]
  }
  lappend options -to [dict get $::groups $group,to]
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%.4f %s %s" [get_property $path slack] $start $end]
}

foreach group {read0 read1 read2 select0 select1 select2 write0 write1} {
  if {![dict exists $groups $group,to]} {
    error "group $group has no endpoint in the database"
  }
  foreach corner $corners {
    foreach delay {max min} {
      puts "slack $group $corner $delay [worst $group $corner $delay]"
    }
  }
}

# AREA
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[string first "$::env(REGFILE_INSTANCE)/" [$inst getName]] != 0} continue
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
if {!$cells} {
  error "no instance under $::env(REGFILE_INSTANCE)/ in the database"
}
puts "area layout $area"
puts "cells layout $cells"
puts "slack done"
