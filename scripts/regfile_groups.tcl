foreach library $::env(REGFILE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(REGFILE_NETLIST)
link_design $::env(REGFILE_TOP)

# The register file is the one instance of its module, whose name synthesis
# extends with the instance path.
set pattern "$::env(REGFILE_MODULE)*"
set found [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *]
if {[llength $found] != 1} {
  error "[llength $found] instances of a module $pattern in $::env(REGFILE_NETLIST), one expected"
}
set regfile [get_full_name [lindex $found 0]]

proc port_bits {name} {
  set bits [get_pins -quiet $::regfile/$name\[*\]]
  if {[llength $bits] == 0} {
    error "$::regfile has no pin $name"
  }
  return [llength $bits]
}

# Bits first to first + count - 1 of a packed port, whose element 0 is the
# lowest slice.
proc slice {name first count} {
  set pins {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set pin [get_pins -quiet $::regfile/$name\[$bit\]]
    if {$pin eq ""} {
      error "$::regfile has no pin $name\[$bit\]"
    }
    lappend pins $pin
  }
  return $pins
}

# Fanout also stops at gates whose outputs nothing reads, so only the data
# inputs of flops and clock gates are kept.
proc checked {pins {within ""}} {
  set kept {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "input" && [string match $within* [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}

proc write_group {file group role objects} {
  if {[llength $objects] == 0} {
    error "group $group has no $role objects"
  }
  foreach object [lsort -unique [lmap object $objects {get_full_name $object}]] {
    puts $file "$group $role $object"
  }
}

set output [open $::env(REGFILE_GROUPS) w]
puts $output "instance $regfile"
set data_bits [expr {[port_bits read_data] / 3}]
set reg_bits [expr {[port_bits read_reg] / 3}]
set write_bits [expr {[port_bits write_data] / 2}]
set thread_bits [expr {[port_bits write_thread] / 2}]

# READ PORTS
# A port's read ends at the registers that capture its data, whatever it
# starts from: selects, rows, or write data passed through. Its select ends
# at the one-hot select flops, the registered row and the select clock gates.
for {set port 0} {$port < 3} {incr port} {
  set data [slice read_data [expr {$port * $data_bits}] $data_bits]
  write_group $output read$port to [checked [get_fanout -from $data -endpoints_only -flat]]
  set select [concat [slice read_reg [expr {$port * $reg_bits}] $reg_bits] [slice read_enable $port 1]]
  write_group $output select$port to [checked [get_fanout -from $select -endpoints_only -flat] $regfile/]
}

# WRITE PORTS
# A write port's paths start at the registers behind its enable, thread,
# register and data pins, and end at the row flops and row clock gates.
for {set port 0} {$port < 2} {incr port} {
  set sources [concat \
    [slice write_enable $port 1] \
    [slice write_thread [expr {$port * $thread_bits}] $thread_bits] \
    [slice write_reg [expr {$port * $reg_bits}] $reg_bits] \
    [slice write_data [expr {$port * $write_bits}] $write_bits]]
  set starts [get_cells -of_objects [get_fanin -to $sources -startpoints_only -flat]]
  write_group $output write$port from $starts
  write_group $output write$port to [checked [get_fanout -from $sources -endpoints_only -flat] $regfile/]
}

# AREA
set area 0.0
set cells 0
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_lib_cells -quiet */[get_property $cell ref_name]]
  if {[string first "$regfile/" [get_full_name $cell]] != 0 || [llength $library_cell] == 0} continue
  set area [expr {$area + [get_property $library_cell area]}]
  incr cells
}
if {!$cells} {
  error "no cell under $regfile/ has a Liberty cell"
}
puts $output "area synthesized $area"
puts $output "cells synthesized $cells"
close $output
puts "groups done"
