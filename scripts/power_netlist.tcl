read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]

# Fill and decap cells have no signal pins and no model, so they stay out of
# the simulation netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)

# NAMES
# The tree builder names its buffers after nets, with an escaped divider
# (clkbuf_0_u_datapath\/acc_clk). The simulation loses the escape, and the
# activity reader cannot find such a name without it, so these names are
# listed for the dumps to be corrected.
set names [open $::env(POWER_NAMES) w]
set escaped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0} {
    puts $names "[string map {\\ {}} $name]\t$name"
    incr escaped
  }
}
close $names
puts "POWER netlist [llength [$block getInsts]] instances, left out: $physical"
puts "POWER $escaped names with an escaped divider"
