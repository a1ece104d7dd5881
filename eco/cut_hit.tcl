# Gate change of release 1.1: a hit that cuts a packet short

# The change follows the patched RTL. A hit that cuts a packet short is
# decoded as if no packet were open: every load of the packet state registers
# but the scan chain reads a decode state that is idle while such a hit is in
# HASH. The cut's cause 4 event goes into the empty slot ahead of the hit at
# READ, the hit reserves one queue word more, and admission behind it needs
# one word more room.

set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

# Registers by their RTL names, without escapes and the mapping suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  dict set registers $name $inst
}

proc register_net {name pin} {
  global registers
  if {![dict exists $registers $name]} {
    error "cut_hit: register $name is not in the database"
  }
  set net [[[dict get $registers $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "cut_hit: $name/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cut_hit: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "cut_hit: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
}

# Add a cell that drives a new net, its inputs given as pin and net pairs
proc add_gate {master name inputs} {
  global block eco_cells eco_nets
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "cut_hit: no master $master"
  }
  set inst [odb::dbInst_create $block $cell eco_cut_$name]
  set net [odb::dbNet_create $block eco_net_$name]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  lappend eco_cells $inst
  lappend eco_nets $net
  return $net
}

# Move every load of a net but the listed ones onto another net
proc move_loads {from to {keep {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $keep [$inst getName]] >= 0} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# Put a gate between a register's D pin and the logic that drives it
proc gate_d_pin {register master name other} {
  global registers
  set iterm [[dict get $registers $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set new [add_gate $master $name [list A $old B $other]]
  $iterm connect $new
  return $new
}

# Cut of a packet by a hit
set state_0 [register_net u_config.packet_state\[0\] QN]
set state_1 [register_net u_config.packet_state\[1\] QN]
set type_0 [register_net u_config.hash_type\[0\] QN]
set type_1 [register_net u_config.hash_type\[1\] QN]
set hash_empty [register_net u_config.hash_valid QN]
set idle [add_gate AND2x2_ASAP7_75t_L idle [list A $state_1 B $state_0]]
set not_hit [add_gate NAND2x1_ASAP7_75t_L not_hit [list A $type_1 B $type_0]]
set no_hit_cut [add_gate OR3x1_ASAP7_75t_L no_hit_cut [list A $hash_empty B $not_hit C $idle]]
set hit_cut [add_gate INVx2_ASAP7_75t_L hit_cut [list A $no_hit_cut]]

# Decode state, idle while a hit cuts the packet
# A state bit that is set already means that a packet is open, so each bit
# needs only the valid hit in HASH beside it. This keeps one gate between the
# state registers and the decode, whose paths to the write-back buffer have
# the least slack.
set hash_full [add_gate INVx1_ASAP7_75t_L hash_full [list A $hash_empty]]
set decode_0 [add_gate AO31x2_ASAP7_75t_L decode_0 [list A1 $hash_full A2 $type_1 A3 $type_0 B $state_0]]
set decode_1 [add_gate AO31x2_ASAP7_75t_L decode_1 [list A1 $hash_full A2 $type_1 A3 $type_0 B $state_1]]
puts "cut_hit: [move_loads $state_0 $decode_0 {eco_cut_idle eco_cut_decode_0}] loads of packet_state\[0\] read the decode state"
puts "cut_hit: [move_loads $state_1 $decode_1 {eco_cut_idle eco_cut_decode_1}] loads of packet_state\[1\] read the decode state"

# Header bits in the slot word of a first data word or an empty cycle
# The select of the slot word's bits 57:0 is found from the multiplexer of
# bit 57, and takes the header while the decode state is PACKET_LOW as well.
set word_mux [driver_of [$block findNet {slot_word\[57\]}]]
expect_master $word_mux OA21x*
set header_select [[$word_mux findITerm A2] getNet]
expect_master [driver_of $header_select] NAND2x*
set decode_low_0 [add_gate NOR2x1_ASAP7_75t_L decode_low_0 [list A $state_0 B $hit_cut]]
set decode_low [add_gate AND2x2_ASAP7_75t_L decode_low [list A $decode_low_0 B $decode_1]]
set select [add_gate OR2x2_ASAP7_75t_L header_select [list A $header_select B $decode_low]]
puts "cut_hit: [move_loads $header_select $select {eco_cut_header_select}] loads of the header select moved"

# Some bits take the select a second time, as an AND of the select gate's own
# inputs beside the header bit. Those AND inputs read the inverted new select.
set select_gate [driver_of $header_select]
set select_inputs [list [[$select_gate findITerm A] getNet] [[$select_gate findITerm B] getNet]]
set not_select [add_gate NOR2x1_ASAP7_75t_L not_header_select [list A $header_select B $decode_low]]
set rewired 0
foreach iterm [$select getITerms] {
  set mux [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match OA21x* [[$mux getMaster] getName]]} continue
  set second [driver_of [[$mux findITerm B] getNet]]
  if {![string match AO21x* [[$second getMaster] getName]]} continue
  if {[list [[$second findITerm A1] getNet] [[$second findITerm A2] getNet]] ne $select_inputs} continue
  foreach pin {A1 A2} {
    [$second findITerm $pin] disconnect
    [$second findITerm $pin] connect $not_select
  }
  incr rewired
}
puts "cut_hit: $rewired second select terms moved"

# Admission behind a cutting hit needs a count of 23 or less
# The admission gate is the one cell that reads both the memory BIST hold
# and the top bit of the reservation count.
set hold_loads {}
foreach iterm [[register_net u_mbist.hold QN] getITerms] {
  lappend hold_loads [[$iterm getInst] getName]
}
set admit_gate ""
foreach iterm [[register_net u_event.reserved\[5\] QN] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [lsearch -exact $hold_loads [$inst getName]] >= 0} {
    set admit_gate $inst
  }
}
if {$admit_gate eq ""} {
  error "cut_hit: the admission gate is not found"
}
# The new term joins the count's own input of that gate, away from the late
# chain read.
expect_master $admit_gate AND5x*
set count_top [register_net u_event.reserved\[5\] QN]
set cut_room [add_gate OR3x1_ASAP7_75t_L cut_room \
  [list A $no_hit_cut B [register_net u_event.reserved\[4\] QN] C [register_net u_event.reserved\[3\] QN]]]
set admit_room [add_gate AND2x2_ASAP7_75t_L admit_room [list A $count_top B $cut_room]]
foreach iterm [$admit_gate getITerms] {
  if {[$iterm getNet] eq $count_top} {
    $iterm disconnect
    $iterm connect $admit_room
  }
}

# Reset of the count and the READ kind
# The reset is the AND input of the count's bit 0 that the READ kind's
# reset gates share.
set count_reset_gate [driver_of [[[dict get $registers u_event.reserved\[0\]] findITerm D] getNet]]
expect_master $count_reset_gate AND2x*
set reset [[$count_reset_gate findITerm A] getNet]
set kind_reset_gate [driver_of [[[dict get $registers u_candidate.read_kind\[0\]] findITerm D] getNet]]
if {[[$kind_reset_gate findITerm B] getNet] ne $reset} {
  error "cut_hit: the count and the READ kind do not share their reset"
}
set cut_counted [add_gate AND2x2_ASAP7_75t_L cut_counted [list A $hit_cut B $reset]]

# Count the cause 4 event's word
# An incrementer after the count's next value adds one while a hit cuts.
# The upper bits of the next value come last, so bits 3 and 4 each pass one
# AND gate and the sum's XOR.
set next_bits {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend next_bits [[[dict get $registers u_event.reserved\[$bit\]] findITerm D] getNet]
}
lassign $next_bits next_0 next_1 next_2 next_3 next_4
set low_carry [add_gate AND4x2_ASAP7_75t_L carry_3 [list A $cut_counted B $next_0 C $next_1 D $next_2]]
set carries [list $cut_counted \
  [add_gate AND2x2_ASAP7_75t_L carry_1 [list A $cut_counted B $next_0]] \
  [add_gate AND3x2_ASAP7_75t_L carry_2 [list A $cut_counted B $next_0 C $next_1]] \
  $low_carry \
  [add_gate AND2x2_ASAP7_75t_L carry_4 [list A $low_carry B $next_3]] \
  [add_gate AND3x2_ASAP7_75t_L carry_5 [list A $low_carry B $next_3 C $next_4]]]
for {set bit 0} {$bit < 6} {incr bit} {
  set iterm [[dict get $registers u_event.reserved\[$bit\]] findITerm D]
  $iterm disconnect
  $iterm connect [add_gate XOR2x2_ASAP7_75t_L count_$bit [list A [lindex $next_bits $bit] B [lindex $carries $bit]]]
}

# Turn the empty slot at READ into the cause 4 event
gate_d_pin u_candidate.read_kind\[2\] OR2x2_ASAP7_75t_L kind_2 $cut_counted
gate_d_pin u_candidate.read_kind\[1\] AND2x2_ASAP7_75t_L kind_1 $no_hit_cut
gate_d_pin u_candidate.read_kind\[0\] AND2x2_ASAP7_75t_L kind_0 $no_hit_cut
gate_d_pin u_candidate.read_word\[61\] AND2x2_ASAP7_75t_L cause_61 $no_hit_cut
gate_d_pin u_candidate.read_word\[60\] OR2x2_ASAP7_75t_L cause_60 $hit_cut
gate_d_pin u_candidate.read_word\[59\] AND2x2_ASAP7_75t_L cause_59 $no_hit_cut
gate_d_pin u_candidate.read_word\[58\] AND2x2_ASAP7_75t_L cause_58 $no_hit_cut

puts "cut_hit: [llength $eco_cells] cells and [llength $eco_nets] nets added"
