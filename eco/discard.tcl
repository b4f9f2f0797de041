source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set spef_dir $::env(OBJECTS_DIR)

# HELPERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# A register by its RTL name, whatever suffix synthesis gave its flop.
proc net_of {register pin} {
  if {![dict exists $::registers_by_name $register]} {
    error "ECO: no register $register"
  }
  set inst [dict get $::registers_by_name $register]
  set inst_name [$inst getName]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc place_of {object} {
  if {![catch {$object getInst} inst]} {
    set object $inst
  }
  lassign [$object getLocation] x y
  list [expr {double($x) / $::units}] [expr {double($y) / $::units}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc centroid {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# A net and every net that buffers of it drive, with the same value.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend tree [$output getNet]
      }
    }
  }
  return $tree
}

# The root of the buffer tree that a net belongs to.
proc unbuffered {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The copy of a signal nearest to a place whose driver has room for one more
# load under the kit's fanout limit of 8.
set fanout_limit 8
proc tap {net place} {
  set best NULL
  set best_distance inf
  foreach copy [buffer_tree $net] {
    if {[sink_count $copy] >= $::fanout_limit} continue
    set driver [driver_of $copy]
    set from [expr {$driver eq "NULL" ? $place : [place_of $driver]}]
    if {[distance $from $place] < $best_distance} {
      set best $copy
      set best_distance [distance $from $place]
    }
  }
  if {$best ne "NULL"} {
    return $best
  }

  # Every copy is full. One load of the net, a scan input if there is one,
  # otherwise the one with most setup slack, moves behind a new buffer, which
  # then drives the new load too.
  set moved NULL
  set moved_slack -inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set moved $iterm
      break
    }
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set slack [get_property $pin slack_max]
    if {$slack > $moved_slack} {
      set moved $iterm
      set moved_slack $slack
    }
  }
  set name discard_tap_[incr ::taps]
  set copy [gate $name sg13g2_buf_2 [place_of $moved] [list A $net]]
  reconnect $moved $copy
  return $copy
}
set taps 0

set new_cells {}
proc add_cell {name master place connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {round([lindex $place 0] * $::units)}] [expr {round([lindex $place 1] * $::units)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A new gate and the new net that its output drives.
proc gate {name master place inputs} {
  set net [add_net ${name}_net]
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  add_cell $name $master $place [concat $inputs [list $output $net]]
  return $net
}

# Buffers a net to many loads, eight loads to a buffer placed at their centre.
proc fan_out {net loads name} {
  set groups [expr {int(ceil([llength $loads] / double($::fanout_limit)))}]
  set index 0
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $::fanout_limit}] [expr {($group + 1) * $::fanout_limit - 1}]]
    set place [centroid [lmap iterm $members { place_of $iterm }]]
    set copy [gate ${name}_$group sg13g2_buf_2 $place [list A $net]]
    foreach iterm $members {
      reconnect $iterm $copy
    }
  }
}

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GALIUM_RELEASE_DB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set registers_by_name [dict create]
foreach inst [$block getInsts] {
  set cut [string first {$_} [$inst getName]]
  if {$cut > 0} {
    dict set registers_by_name [string range [$inst getName] 0 [expr {$cut - 1}]] $inst
  }
}

# Extraction runs in a session of its own, because it rewrites the stored
# wires. Sign-off times the slow corner with 12% more wire capacitance than
# the extraction rules give and the fast corner with 12% less.
proc extract_corners {name database} {
  global spef_dir
  set script [open $spef_dir/$name.tcl w]
  puts $script "read_db $database"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef_dir/$name.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $spef_dir/$name.tcl \
    > $spef_dir/$name.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef_dir/$name.spef > $spef_dir/${name}_$corner.spef
    read_spef -corner $corner $spef_dir/${name}_$corner.spef
  }
}

proc report_corners {title} {
  puts "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.3f ns, hold %.3f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "  endpoints: [sta::endpoint_violation_count max] miss setup, [sta::endpoint_violation_count min] miss hold"
  puts "  pins over limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
}

extract_corners release $::env(GALIUM_RELEASE_DB)
report_corners "Release 1.0, extracted"

# SNAPSHOT
# The pins of every net before the edits, to find the nets that they touch.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

remove_fillers
set release_cells [$block getInsts]
set release_pins [dict create]
foreach net [$block getNets] {
  dict set release_pins [$net getName] [net_pins $net]
}
global_route -start_incremental

# DISCARD EVENT
# stream_in toggles read_pointer[0] through an XNOR of the pointer and the
# FIFO pop, behind a NOR with the inverted core reset, and both nets are
# taken from there.
set pointer_data [net_of {u_stream_in/read_pointer\[0\]} D]
set pointer_gate [[driver_of $pointer_data] getInst]
set toggle_gate NULL
set reset_inverted NULL
foreach pin {A B} {
  set input [[$pointer_gate findITerm $pin] getNet]
  set source [[driver_of $input] getInst]
  if {[string match sg13g2_xnor2_* [[$source getMaster] getName]]} {
    set toggle_gate $source
  } else {
    set reset_inverted $input
  }
}
if {[[$pointer_gate getMaster] getName] ne "sg13g2_nor2_1" || $toggle_gate eq "NULL"} {
  error "ECO: read_pointer\[0\] is not toggled as expected"
}
set pointer [net_of {u_stream_in/read_pointer\[0\]} Q]
set pop NULL
foreach pin {A B} {
  set input [[$toggle_gate findITerm $pin] getNet]
  if {[unbuffered $input] ne $pointer} {
    set pop $input
  }
}
if {$pop eq "NULL" || $reset_inverted eq "NULL"} {
  error "ECO: FIFO pop or core reset not found at read_pointer\[0\]"
}
puts "ECO: FIFO pop [$pop getName], inverted core reset [$reset_inverted getName]"

# The event is a TLAST beat leaving the FIFO head that does not end a valid
# frame (beat_index 3 and no frame_drop).
set stream [place_of [driver_of $pop]]
proc stream_net {name} {
  tap [net_of "u_stream_in/$name" Q] $::stream
}
set beat_pair [gate discard_beat_pair sg13g2_nand2_1 $stream \
  [list A [stream_net {beat_index\[1\]}] B [stream_net {beat_index\[0\]}]]]
set valid_end [gate discard_valid_end sg13g2_nor3_1 $stream \
  [list A [stream_net {frame_drop}] B [stream_net {beat_index\[2\]}] C $beat_pair]]
set head_last [gate discard_head_last sg13g2_mux4_1 $stream \
  [list A0 [stream_net {fifo_last\[0\]}] A1 [stream_net {fifo_last\[1\]}] \
    A2 [stream_net {fifo_last\[2\]}] A3 [stream_net {fifo_last\[3\]}] \
    S0 [stream_net {read_pointer\[0\]}] S1 [stream_net {read_pointer\[1\]}]]]
set head_last_inverted [gate discard_head_last_inverted sg13g2_inv_1 $stream [list A $head_last]]
set discarding [gate discard_last_beat sg13g2_nor3_1 $stream \
  [list A [tap $reset_inverted $stream] B $valid_end C $head_last_inverted]]
set event_data [gate discard_event sg13g2_and2_1 $stream [list A [tap $pop $stream] B $discarding]]

set scan_flops {}
set event_net [add_net {u_core_regs/frame_discarded}]
set event_flop [add_cell {u_core_regs/frame_discarded$_SDFF_PN0_} sg13g2_sdfrbpq_1 $stream \
  [list D $event_data Q $event_net]]
lappend scan_flops $event_flop

# COUNTER
# Each bit of the count enters the register read selection where the
# EVENT_WAKE count (or another counter's) is ANDed with its select. Both pins
# of that AND move to (count AND its select) OR (discard count AND select
# 12), so the term joins the selection ahead of the load and hold
# multiplexer of cross_read_data.
set and_pairs {
  sg13g2_a22oi_1 {{A1 A2} {B1 B2}} sg13g2_a22oi_2 {{A1 A2} {B1 B2}}
  sg13g2_a221oi_1 {{A1 A2} {B1 B2}} sg13g2_a21oi_1 {{A1 A2}} sg13g2_a21oi_2 {{A1 A2}}
  sg13g2_a21o_1 {{A1 A2}} sg13g2_nand2_1 {{A B}} sg13g2_nand2_2 {{A B}} sg13g2_and2_1 {{A B}}
  sg13g2_a222oi_1 {{A1 A2} {B1 B2} {C1 C2}}
}
set counters {
  wake_count 11 write_through_count 10 bank_conflict_count 9 perf_issued 7 perf_ready_cycles 6
}
proc find_read_pair {bit} {
  foreach {counter select} $::counters {
    set count [net_of "u_core_regs/$counter\\\[$bit\\\]" Q]
    set select_root [net_of "u_core_regs/register_select\\\[$select\\\]" Q]
    foreach copy [buffer_tree $count] {
      foreach iterm [$copy getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $::and_pairs $master]} continue
        foreach pair [dict get $::and_pairs $master] {
          set pin [[$iterm getMTerm] getName]
          if {$pin ni $pair} continue
          set other [$inst findITerm [lindex [lsearch -inline -all -not $pair $pin] 0]]
          if {[unbuffered [$other getNet]] eq $select_root} {
            return [list $iterm $other]
          }
        }
      }
    }
  }
  error "ECO: no read term found for count bit $bit"
}

set read_pairs {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend read_pairs [find_read_pair $bit]
}
set registers [centroid [lmap pair $read_pairs { place_of [lindex $pair 0] }]]
puts [format "ECO: counter placed round %.0f %.0f um" {*}$registers]

# The event reaches the counter through repeaters along the east corridor,
# past the state banks.
set corridor_x [lindex $registers 0]
set repeated $event_net
foreach {index y_fraction} {0 0.2 1 0.6} {
  set place [list $corridor_x [expr {[lindex $stream 1] + $y_fraction * ([lindex $registers 1] - [lindex $stream 1])}]]
  set repeated [gate discard_event_repeater_$index sg13g2_buf_4 $place [list A $repeated]]
}
set carry $repeated

# Counter clear: the synchronous clear of the other counters, found at
# wake_count[0], which takes NOR(clear, XNOR(event, count)).
set wake_data [net_of {u_core_regs/wake_count\[0\]} D]
set wake_gate [[driver_of $wake_data] getInst]
set clear NULL
foreach pin {A B} {
  set input [[$wake_gate findITerm $pin] getNet]
  if {![string match sg13g2_xnor2_* [[[[driver_of $input] getInst] getMaster] getName]]} {
    set clear $input
  }
}
if {$clear eq "NULL" || [[$wake_gate getMaster] getName] ne "sg13g2_nor2_1"} {
  error "ECO: counter clear not found at wake_count\[0\]"
}
puts "ECO: counter clear [$clear getName]"

# Count bits in groups of four with the carry of each group ANDed ahead, so
# that the carry crosses eight AND gates, not 32.
set clear_loads {}
set count_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend count_nets [add_net "u_core_regs/frame_discarded_count\\\[$bit\\\]"]
}
for {set group 0} {$group < 8} {incr group} {
  set bits [lrange $count_nets [expr {4 * $group}] [expr {4 * $group + 3}]]
  set places [lmap pair [lrange $read_pairs [expr {4 * $group}] [expr {4 * $group + 3}]] { place_of [lindex $pair 0] }]
  set group_place [centroid $places]
  lassign $bits q0 q1 q2 q3
  set carries [list $carry]
  lappend carries [gate discard_carry_${group}_1 sg13g2_and2_1 $group_place [list A $carry B $q0]]
  lappend carries [gate discard_carry_${group}_2 sg13g2_and3_1 $group_place [list A $carry B $q0 C $q1]]
  lappend carries [gate discard_carry_${group}_3 sg13g2_and4_1 $group_place [list A $carry B $q0 C $q1 D $q2]]
  for {set index 0} {$index < 4} {incr index} {
    set bit [expr {4 * $group + $index}]
    set place [lindex $places $index]
    set sum [gate discard_sum_$bit sg13g2_xnor2_1 $place [list A [lindex $carries $index] B [lindex $bits $index]]]
    set data [gate discard_next_$bit sg13g2_nor2_1 $place [list B $sum]]
    lappend clear_loads [[lindex $::new_cells end] findITerm A]
    lappend scan_flops [add_cell "u_core_regs/frame_discarded_count\\\[$bit\\\]\$_SDFFE_PP0P_" sg13g2_sdfrbpq_1 $place \
      [list D $data Q [lindex $bits $index]]]
  }
  if {$group < 7} {
    set all_ones [gate discard_group_$group sg13g2_and4_1 $group_place [list A $q0 B $q1 C $q2 D $q3]]
    set carry [gate discard_carry_[expr {$group + 1}]_0 sg13g2_and2_1 $group_place [list A $carry B $all_ones]]
  }
}
fan_out [tap $clear $registers] $clear_loads discard_clear

# REGISTER SELECT 12
# Loaded in DECODE (state 1) with the decoded address 0x010C, held otherwise.
set select_net [add_net {u_core_regs/register_select\[12\]}]
proc core_net {name} {
  tap [net_of "u_core_regs/$name" Q] $::registers
}
proc address_bit {bit} {
  core_net "request_address\\\[$bit\\\]"
}
set upper_low [gate discard_address_upper_0 sg13g2_nor4_1 $registers \
  [list A [address_bit 15] B [address_bit 14] C [address_bit 13] D [address_bit 12]]]
set upper_middle [gate discard_address_upper_1 sg13g2_nor4_1 $registers \
  [list A [address_bit 11] B [address_bit 10] C [address_bit 9] D [address_bit 7]]]
set upper_high [gate discard_address_upper_2 sg13g2_nor3_1 $registers \
  [list A [address_bit 6] B [address_bit 5] C [address_bit 4]]]
set lower_zero [gate discard_address_lower sg13g2_nor2_1 $registers [list A [address_bit 1] B [address_bit 0]]]
set lower_match [gate discard_address_match sg13g2_and4_1 $registers \
  [list A [address_bit 8] B [address_bit 3] C [address_bit 2] D $lower_zero]]
set address_hit [gate discard_address_hit sg13g2_and4_1 $registers \
  [list A $upper_low B $upper_middle C $upper_high D $lower_match]]
set state_upper [gate discard_state_upper sg13g2_nor2_1 $registers \
  [list A [core_net {state\[2\]}] B [core_net {state\[1\]}]]]
set not_decode [gate discard_not_decode sg13g2_nand2_1 $registers \
  [list A $state_upper B [core_net {state\[0\]}]]]
set select_data [gate discard_select_next sg13g2_mux2_1 $registers \
  [list A0 $address_hit A1 $select_net S $not_decode]]
lappend scan_flops [add_cell {u_core_regs/register_select\[12\]$_SDFFCE_PN0P_} sg13g2_sdfrbpq_1 $registers \
  [list D $select_data Q $select_net]]

# READ TERMS
set select_loads {}
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [lindex $read_pairs $bit] count_pin select_pin
  set place [place_of $count_pin]
  set either [gate discard_read_$bit sg13g2_a22oi_1 $place \
    [list A1 [$count_pin getNet] A2 [$select_pin getNet] B1 [lindex $count_nets $bit]]]
  lappend select_loads [[lindex $::new_cells end] findITerm B2]
  set term [gate discard_read_term_$bit sg13g2_inv_1 $place [list A $either]]
  reconnect $count_pin $term
  reconnect $select_pin $term
}
set select_copy [gate discard_select_buffer sg13g2_buf_2 $registers [list A $select_net]]
fan_out $select_copy $select_loads discard_select

# ID REVISION 2
# cfg_rdata[8] and [9] take ID bits 8 and 9 in IDLE on a read of address 0.
# Release 1.1 clears bit 8 and sets bit 9 there.
proc config_net {name} {
  tap [net_of "u_cfg_port/$name" Q] $::config
}
set config [place_of [dict get $registers_by_name {u_cfg_port/cfg_rdata\[8\]}]]
set address_zero {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set bits {}
  foreach pin {A B C D} offset {0 1 2 3} {
    lappend bits $pin [config_net "pin_address\\\[[expr {4 * $quarter + $offset}]\\\]"]
  }
  lappend address_zero [gate id_address_zero_$quarter sg13g2_nor4_1 $config $bits]
}
set local_zero [gate id_address_zero sg13g2_and4_1 $config \
  [list A [lindex $address_zero 0] B [lindex $address_zero 1] C [lindex $address_zero 2] D [lindex $address_zero 3]]]
set idle [gate id_idle sg13g2_nor2_1 $config \
  [list A [config_net {state\[1\]}] B [config_net {state\[0\]}]]]
set read [gate id_read sg13g2_inv_1 $config [list A [config_net {pin_write}]]]
set id_load [gate id_load sg13g2_and4_1 $config \
  [list A $local_zero B $idle C [config_net {pin_request}] D $read]]

set bit8 [[dict get $registers_by_name {u_cfg_port/cfg_rdata\[8\]}] findITerm D]
set bit8_data [gate id_bit8 sg13g2_nor2b_1 [place_of $bit8] [list A $id_load B_N [$bit8 getNet]]]
reconnect $bit8 $bit8_data
set bit9 [[dict get $registers_by_name {u_cfg_port/cfg_rdata\[9\]}] findITerm D]
set bit9_data [gate id_bit9 sg13g2_or2_1 [place_of $bit9] [list A $id_load B [$bit9 getNet]]]
reconnect $bit9 $bit9_data

# CLOCK
# Each new flop hangs on the nearest clk_core leaf with room under the fanout
# limit. Where none is within 80 um, a new leaf buffer of the same size joins
# the parent of the nearest leaf.
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_core_regs/* $name] && ![string match u_stream_in/* $name]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[$clock getNet] ni $leaves} {
    lappend leaves [$clock getNet]
  }
}
set added_leaves 0
foreach flop $scan_flops {
  set place [place_of $flop]
  set nearest NULL
  set nearest_distance inf
  set open NULL
  set open_distance inf
  foreach leaf $leaves {
    set leaf_distance [distance [place_of [driver_of $leaf]] $place]
    if {$leaf_distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $leaf_distance
    }
    if {[sink_count $leaf] < $fanout_limit && $leaf_distance < $open_distance} {
      set open $leaf
      set open_distance $leaf_distance
    }
  }
  if {$open_distance > 80.0} {
    set parent_buffer [[driver_of $nearest] getInst]
    set parent [tap [[$parent_buffer findITerm A] getNet] $place]
    set open [gate clkbuf_discard_$added_leaves [[$parent_buffer getMaster] getName] $place [list A $parent]]
    $open setSigType CLOCK
    lappend leaves $open
    incr added_leaves
  }
  [$flop findITerm CLK] connect $open
}
puts "ECO: $added_leaves new clock leaf buffers"

# SCAN
# The new flops join a clk_core chain between two neighbouring flops, so no
# chain end changes. Scan enable comes from the nearest copy with room, and
# each flop's unused asynchronous reset from a new tie cell.
proc splice {members} {
  set centre [centroid [lmap flop $members { place_of $flop }]]
  set best NULL
  set best_distance inf
  foreach leaf $::leaves {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set next [$iterm getInst]
      if {$next in $members} continue
      set chain_input [$next findITerm SCD]
      if {$chain_input eq "NULL" || [$chain_input getNet] eq "NULL"} continue
      set chain_net [$chain_input getNet]
      set previous [driver_of $chain_net]
      if {$previous eq "NULL" || [[$previous getMTerm] getName] ne "Q"} continue
      if {[[[$previous getInst] findITerm CLK] getNet] ni $::leaves} continue
      if {[sink_count $chain_net] >= $::fanout_limit} continue
      if {[distance [place_of $next] $centre] < $best_distance} {
        set best $next
        set best_distance [distance [place_of $next] $centre]
      }
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no place in a clk_core chain for [llength $members] flops"
  }
  set chain_net [[$best findITerm SCD] getNet]
  set from [place_of [driver_of $chain_net]]
  set order {}
  set left $members
  while {[llength $left]} {
    set nearest [lindex $left 0]
    foreach flop $left {
      if {[distance [place_of $flop] $from] < [distance [place_of $nearest] $from]} {
        set nearest $flop
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set from [place_of $nearest]
  }
  puts "ECO: [llength $order] flops between [[[driver_of $chain_net] getInst] getName] and [$best getName]"
  set previous $chain_net
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  reconnect [$best findITerm SCD] $previous
}
splice [list $event_flop]
splice [lrange $scan_flops 1 end]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie 0
foreach flop $scan_flops {
  [$flop findITerm SCE] connect [tap $scan_enable [place_of $flop]]
}
for {set first 0} {$first < [llength $scan_flops]} {incr first $fanout_limit} {
  set members [lrange $scan_flops $first [expr {$first + $fanout_limit - 1}]]
  set high [gate discard_tie_$tie sg13g2_tiehi [centroid [lmap flop $members { place_of $flop }]] {}]
  foreach flop $members {
    [$flop findITerm RESET_B] connect $high
  }
  incr tie
}
puts "ECO: [llength $new_cells] cells added"

# LEGALIZATION
# Release 1.0's cells stay where they are, and the new cells take the free
# sites nearest to the places given above.
foreach inst $release_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# TIMING REPAIR
# New nets have no wires yet, so the repair sees only their pin loads. Setup
# is repaired to 0.2 ns of slack for the wires still to come, as in the
# release's own ECO. Release 1.0's cells are kept as they are: the repair
# only adds buffers.
foreach inst $release_cells {
  $inst setDoNotTouch 1
}
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.02
repair_timing_helper -setup -sequence buffer
repair_timing_helper -hold
detailed_placement
check_placement -verbose
foreach inst $release_cells {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
report_corners "After repair, new nets without wires"

# REROUTING
# New nets and nets whose pins changed lose their wires, and the router draws
# them again. Every other wire stays.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $release_pins $name] && [dict get $release_pins $name] eq [net_pins $net]} continue
  lappend touched $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route"
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_discard_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_discard_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULT
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_corners discard $::env(RESULTS_DIR)/6_1_fill.odb
report_corners "ECO result, extracted"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -from [get_cells {u_core_regs/frame_discarded*}] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
