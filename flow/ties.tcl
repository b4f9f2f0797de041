# Every flop of the kit has a reset pin, so each register without a reset
# holds RESET_B with a tie cell. A tie here serves up to eight pins, the kit's
# fanout limit, in place of repair_tie_fanout, which gives every pin its own.
# Pins are grouped in name order, so one tie serves neighbouring bits of one
# register and global placement puts it among them.
set block [ord::get_db_block]
set fanout_limit 8
set added 0

foreach {master_name output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Ties: no master $master_name"
  }
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend ties $inst
    }
  }

  foreach tie $ties {
    set net [[$tie findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    set loads [lsort -dictionary -index 0 $loads]

    # Ports on a constant net stay with its first tie until scan stitching takes them.
    set kept [expr {max(0, $fanout_limit - [llength [$net getBTerms]])}]
    for {set first $kept} {$first < [llength $loads]} {incr first $fanout_limit} {
      set shared [odb::dbInst_create $block $master "${master_name}_shared_$added"]
      set shared_net [odb::dbNet_create $block "${master_name}_shared_net_$added"]
      [$shared findITerm $output] connect $shared_net
      foreach load [lrange $loads $first [expr {$first + $fanout_limit - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $shared_net
      }
      incr added
    }
  }
}

set counts {}
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      incr count
    }
  }
  lappend counts "$count $master_name"
}
puts "Ties: [join $counts {, }] after sharing at most $fanout_limit pins a tie"
