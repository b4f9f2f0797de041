# LIBRARIES AND DATABASE
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]

# CONSTRAINTS
# Every database that this reads has its clock tree, so clocks are propagated
# and the tree's own slews set the internal power of its pins.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  # The typical corner takes the platform's nominal layer table, which the
  # flow's own layer_rc.tcl scales by 1.12 and 0.88 for the slow and fast
  # corners.
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
report_parasitic_annotation

# CLOCK TREE
# Each clock buffer, gate, flop and macro gets the instance that drives its
# clock input, so that the driver script can trace every tree branch to its
# root.
proc clock_input {inst} {
  foreach pin {CLK A_CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [string map {\\ {}} [[$driver getInst] getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  return "-"
}

set tree [open $::env(POWER_TREE) w]
puts $tree "instance\tcell\tgroup\tclock_driver"
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set odb_inst [sta::sta_to_db_inst $inst]
  if {$odb_inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock_outputs 0
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]]} { incr clock_outputs }
  }
  if {[[$odb_inst getMaster] getType] eq "BLOCK"} {
    set group macro
  } elseif {[llength $outputs] && $clock_outputs == [llength $outputs]} {
    set group clock
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set group sequential
  } else {
    set group combinational
  }
  set driver "-"
  if {$group ne "combinational"} {
    set iterm [clock_input $odb_inst]
    if {$iterm ne "NULL"} {
      set driver [clock_driver $iterm]
    }
  }
  puts $tree "$name\t$cell\t$group\t$driver"
}
close $tree

# POWER
foreach {activity dump} $::env(POWER_ACTIVITY) {
  read_vcd -scope $::env(POWER_SCOPE) $dump
  puts "POWER activity $activity"
  report_activity_annotation
  report_power -digits 6
  set table [open [file join $::env(POWER_WORK) power_$activity.tsv] w]
  puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
puts "POWER done"
