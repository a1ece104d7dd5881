# Timing ECO of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_common.tcl

# Load the routed database and the route stage's parasitics
# The SDC counts the port budgets from the register clock pin nearest the
# mean arrival, chosen when it is read. Read before the parasitics, it chose
# a pin on placement estimates: on run r23's eco database that pin arrived
# 45 ps after the extracted mean at SS, and hit_data[1] into
# u_config.hash_bucket[5] read -20.0 ps, where sign-off read -1.2 ps. Read
# after them, the pin is within 1 ps of sign-off's and the path reads
# -0.2 ps. The parasitics are read again after the SDC, whose port loads are
# timed only from the next read.
read_libraries
read_db $build_dir/6_route.odb
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_flow_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set before [net_signatures]

# Swap slow clock leaf drivers
# A driver whose sinks see more than 62 ps at SS goes to SLVT, which keeps
# footprint and pins. Sign-off's limit is the kit's 60 ps at TT, and TT read
# 64.1 ps where SS read 73.2 ps in run r10. The leaf's wire sets most of the
# slew, so the swap gained only 1.8 ps there (run r11).
set clock_slew_limit 62.0
set clock_drivers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew <= $clock_slew_limit} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set clock_drivers [[$driver getInst] getName] 1
      }
    }
  }
}
set clock_swaps 0
foreach name [dict keys $clock_drivers] {
  set cell [get_cells $name]
  if {![regsub {_ASAP7_75t_(L|R)$} [get_property $cell ref_name] {_ASAP7_75t_SL} faster]} continue
  replace_cell $cell $faster
  incr clock_swaps
}
puts "eco: $clock_swaps clock drivers swapped to SLVT for clock pin slew"

# Repair setup by threshold swaps alone
# A swap to the SLVT flavour keeps the footprint and the pins, so every wire
# stays as routed and the setup repair needs no router. Each round takes the
# cells of the failing paths at SS, leaves out those whose outputs have less
# than 15 ps of hold slack, and swaps the rest. Paths under 5 ps count as
# failing: run r12's eco ended at -1.4 ps here and sign-off read +0.3 ps.
set setup_target 5.0
proc faster_flavour {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    return ""
  }
  if {[get_lib_cells -quiet $faster] eq ""} {
    return ""
  }
  return $faster
}
proc output_hold_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set pin_slack [get_property $pin slack_min]
    if {$pin_slack ne "" && ![string is alpha $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  if {![llength $paths]} break
  # Name the cells first: a hold query retimes the design and frees the paths
  set on_paths [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set on_paths [get_full_name $cell] $cell
      }
    }
  }
  set failing [llength $paths]
  unset paths
  set candidates [dict create]
  set held 0
  dict for {name cell} $on_paths {
    set faster [faster_flavour [get_property $cell ref_name]]
    # The BIST select buffer carries the mbist mode's case analysis
    if {$faster eq "" || [string match *u_sel_buf $name]} continue
    if {[output_hold_slack $cell] < 15.0} {
      incr held
      continue
    }
    dict set candidates $name [list $cell $faster]
  }
  if {![dict size $candidates]} break
  dict for {name swap} $candidates {
    replace_cell {*}$swap
  }
  incr swapped [dict size $candidates]
  puts [format "eco: round %d, %d failing endpoints, %d cells swapped to SLVT, %d kept for hold, setup %.1f ps" \
    $round $failing [dict size $candidates] $held [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
puts "eco: $swapped cells swapped to SLVT"

# Repair hold by threshold swaps alone
# A cell on a path under 3 ps of hold slack at FF goes one flavour slower
# (SLVT to LVT, LVT to RVT), if its outputs keep 30 ps of setup slack. The
# launching register of a scan shift path is the only cell on it. On run
# r11's eco database this took hold from -19.7 to -6.3 ps in two rounds
# (434 cells), and setup stayed at -0.9 ps. Cells whose swap costs setup are
# swapped back.
proc slower_flavour {master} {
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower] &&
      ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return ""
  }
  if {[get_lib_cells -quiet $slower] eq ""} {
    return ""
  }
  return $slower
}
proc output_setup_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && ![string is alpha $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}
set setup_before [sta::worst_slack_cmd max]
set hold_swaps [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 3]
  if {![llength $paths]} break
  set on_paths [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set on_paths [get_full_name $cell] $cell
      }
    }
  }
  set short [llength $paths]
  unset paths
  set candidates [dict create]
  dict for {name cell} $on_paths {
    set master [get_property $cell ref_name]
    set slower [slower_flavour $master]
    if {$slower eq "" || [string match *u_sel_buf $name]} continue
    if {[output_setup_slack $cell] < 30.0} continue
    dict set candidates $name [list $cell $slower]
    if {![dict exists $hold_swaps $name]} {
      dict set hold_swaps $name $master
    }
  }
  if {![dict size $candidates]} break
  dict for {name swap} $candidates {
    replace_cell {*}$swap
  }
  puts [format "eco: hold round %d, %d endpoints under 3 ps, %d cells one flavour slower, setup %.1f ps, hold %.1f ps" \
    $round $short [dict size $candidates] [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
set restored 0
if {[sta::worst_slack_cmd max] < min(0.0, $setup_before) - 1e-13} {
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max [expr {min(0.0, $setup_before) * 1e12}]] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [dict exists $hold_swaps [get_full_name $cell]]} {
        dict set restore [get_full_name $cell] $cell
      }
    }
  }
  if {[info exists restore]} {
    dict for {name cell} $restore {
      replace_cell $cell [dict get $hold_swaps $name]
      dict unset hold_swaps $name
      incr restored
    }
  }
}
puts [format "eco: %d cells made slower for hold, %d swapped back for setup, setup %.1f ps, hold %.1f ps" \
  [dict size $hold_swaps] $restored [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]


# Repair the hold misses left by clock buffer swaps
# A miss that the data path cannot fix is a skew between two branches: the
# capturing register's clock is late, or the launching one's early. For each
# path under 1 ps of hold slack at FF, the clock buffers from the capturing
# register up to the first cell that is not a buffer go one flavour faster,
# and those of the launching register one flavour slower, one buffer at a
# time. A swap stays only if the endpoint gains, no other hold path falls
# under 1 ps or below the worst, setup and its total negative slack get no
# worse, no setup path falls under 5 ps, and the register and SRAM clock pins that the buffer drives stay
# within 62 ps at SS, or get no slower where they were over it. On run r11's
# eco database with the data path swaps, 37 buffer swaps without the 5 ps
# setup rule took hold at FF from -6.3 ps on 12 endpoints to +1.1 ps, but
# setup at SS in func, one corner a session as sign-off times it, from +2.3
# to -0.6 ps: this session's setup differs from that by about 3 ps.
proc flavour_step {master step} {
  if {$step > 0} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} stepped] ||
        [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} stepped]} {
      return $stepped
    }
  } elseif {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} stepped] ||
            [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} stepped]} {
    return $stepped
  }
  return ""
}
proc clock_buffers {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set term ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || ([[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk")} {
      set term $iterm
      break
    }
  }
  set buffers {}
  if {$term eq ""} {
    return $buffers
  }
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}
proc hold_state {tight_limit} {
  set short [llength [find_timing_paths -path_delay min -slack_max 1 -group_path_count 10000 \
    -endpoint_path_count 1]]
  set tight [llength [find_timing_paths -path_delay max -slack_max $tight_limit -group_path_count 10000 \
    -endpoint_path_count 1]]
  return [list [sta::worst_slack_cmd min] $short [sta::worst_slack_cmd max] \
    [sta::total_negative_slack_cmd max] $tight]
}
# Keep the port registers near the mean clock arrival
# Sign-off holds every register on a port path within 45.45 ps of the mean
# register arrival at SS. In run r21 the hold swaps below slowed three buffers
# above u_input.buffer_word for endpoints that earlier swaps had already
# mended, and those registers then arrived 61.7 ps after the mean. A clock
# buffer swap stays only if every port register stays within 38 ps of the
# mean, or gets no further from it where one was over.
# The mean is taken once here; the last hold pass below takes it afresh
# after each swap, since its swaps move most registers at once.
proc register_arrivals {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [list [expr {$sum / $count}] $count]
}
lassign [register_arrivals] mean_arrival arrival_count
set port_clock_pins [dict create]
foreach path [find_timing_paths -from [get_ports {hit_valid hit_data* evt_ready}] -group_path_count 10000 \
    -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set port_clock_pins [get_full_name $cell]/CLK 1
}
foreach path [find_timing_paths -to [get_ports {hit_ready evt_valid evt_data*}] -group_path_count 10000 \
    -endpoint_path_count 50] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  dict set port_clock_pins [get_full_name $cell]/CLK 1
}
set port_pins {}
foreach name [dict keys $port_clock_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    lappend port_pins $pin
  }
}
proc port_spread {{fresh 0}} {
  set mean $::mean_arrival
  if {$fresh} {
    set mean [lindex [register_arrivals] 0]
  }
  set worst 0.0
  foreach pin $::port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
  }
  return $worst
}
puts [format "eco: %d port registers, mean register clock arrival %.1f ps over %d registers, port spread %.1f ps" \
  [llength $port_pins] $mean_arrival $arrival_count [port_spread]]
proc clock_pin_slew {buffer} {
  set worst 0.0
  set net [get_nets [[[$buffer findITerm Y] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[string match {BUF*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
# A round takes the hold paths under miss_limit and keeps a swap only if no
# setup path falls under tight_limit and the port registers stay within
# spread_limit of the mean. The first pass mends every path under 1 ps and
# holds setup at 5 ps and the port registers at 38 ps. A last pass, after the
# setup swaps below, takes only the misses left under 0 ps, holds setup at
# 3 ps and the port registers at 43 ps, with the mean taken afresh. With the
# SDC read after the parasitics, this session read run r23's register paths
# within 0.1 ps of sign-off and its hit port paths within 1 ps. Its port
# spread, the latest arrival at the worst corner against the mean of those,
# reads above sign-off's: 40.1 ps where sign-off read 37.5 ps on run r23,
# and 42.2 ps where sign-off read 38.8 ps on run r24, against sign-off's
# 45.45 ps. On run r24's first eco database, u_context.read_mask[16] into
# u_context.read_base[192] SI was left at -0.4 ps, because every swap that
# the first pass tried broke one of its rules.
proc hold_clock_swaps {miss_limit tight_limit spread_limit fresh} {
  global clock_swaps
  set state [hold_state $tight_limit]
  for {set round 1} {$round <= 6} {incr round} {
    set pairs {}
    foreach path [find_timing_paths -path_delay min -slack_max $miss_limit -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_property $path endpoint]
      lappend pairs [list [get_cells -of_objects [get_property $path startpoint]] \
        [get_cells -of_objects $endpoint] $endpoint]
    }
    if {![llength $pairs]} break
    set tried [dict create]
    set gained 0
    foreach pair $pairs {
      lassign $pair start end endpoint
      if {[get_property $endpoint slack_min] >= $miss_limit} continue
      set candidates {}
      foreach buffer [clock_buffers $end] {
        lappend candidates [list $buffer 1]
      }
      foreach buffer [clock_buffers $start] {
        lappend candidates [list $buffer -1]
      }
      foreach candidate $candidates {
        lassign $candidate buffer step
        set name [$buffer getName]
        if {[dict exists $tried "$name $step"]} continue
        dict set tried "$name $step" 1
        set master [[$buffer getMaster] getName]
        set stepped [flavour_step $master $step]
        if {$stepped eq "" || [get_lib_cells -quiet $stepped] eq ""} continue
        set cell [get_cells $name]
        set endpoint_before [get_property $endpoint slack_min]
        set slew_before [clock_pin_slew $buffer]
        set spread_before [port_spread $fresh]
        replace_cell $cell $stepped
        set now [hold_state $tight_limit]
        set keep [expr {[get_property $endpoint slack_min] > $endpoint_before + 0.05
          && [lindex $now 0] >= [lindex $state 0] - 1e-14 && [lindex $now 1] <= [lindex $state 1]
          && [lindex $now 2] >= min([lindex $state 2], 0.0) - 1e-14
          && [lindex $now 3] >= [lindex $state 3] - 1e-14 && [lindex $now 4] <= [lindex $state 4]
          && [clock_pin_slew $buffer] <= max(62.0, $slew_before)
          && [port_spread $fresh] <= max($spread_limit, $spread_before)}]
        if {$keep} {
          set state $now
          incr clock_swaps
          incr gained
          puts [format "eco: clock buffer %s from %s to %s, hold %.2f ps, %d endpoints under 1 ps" \
            $name $master $stepped [expr {[lindex $now 0] * 1e12}] [lindex $now 1]]
        } else {
          replace_cell $cell $master
        }
      }
    }
    if {!$gained} break
  }
}
set clock_swaps 0
hold_clock_swaps 1 5 38.0 0
puts [format "eco: %d clock buffers swapped for hold, setup %.1f ps, hold %.1f ps" $clock_swaps \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair the setup misses left by clock buffer swaps
# The setup swaps stop where every cell of a path is SLVT already or keeps
# too little hold slack. Such a path between two registers or SRAMs then
# takes time from the clock: for each one under 5 ps of setup slack at SS,
# the clock buffers of the capturing register or SRAM go one flavour slower
# and those of the launching register one flavour faster, one buffer at a
# time. A swap stays only if the endpoint gains, the worst setup slack and
# its total negative slack get no worse, the worst hold slack stays at its
# value or at 1 ps if that is lower, no further hold path falls under 1 ps,
# and the clock pins that the buffer drives keep the slew rule above. A port
# path takes only the register side: the capturing register of an input,
# the launching one of an output, and the port register guard above holds.
# On run r23's eco database, clkbuf_leaf_92_clk_regs one flavour slower took
# hit_data[1] into u_config.hash_bucket[5] from -0.2 to +9.0 ps. It clocks
# registers of u_hash and u_config, whose port registers arrived up to
# 37.5 ps before the mean at SS in run r23's sign-off.
set setup_clock_target $setup_target
proc setup_state {} {
  set short [llength [find_timing_paths -path_delay min -slack_max 1 -group_path_count 10000 \
    -endpoint_path_count 1]]
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min] $short]
}
set state [setup_state]
set setup_clock_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set pairs {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_clock_target -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    # A top-level port's pin has no instance part in its name
    set start ""
    set end ""
    if {[string first / [get_full_name $startpoint]] >= 0} {
      set start [get_cells -of_objects $startpoint]
    }
    if {[string first / [get_full_name $endpoint]] >= 0} {
      set end [get_cells -of_objects $endpoint]
    }
    if {$start eq "" && $end eq ""} continue
    lappend pairs [list $start $end $endpoint]
  }
  if {![llength $pairs]} break
  set tried [dict create]
  set gained 0
  foreach pair $pairs {
    lassign $pair start end endpoint
    set candidates {}
    if {$end ne ""} {
      foreach buffer [clock_buffers $end] {
        lappend candidates [list $buffer -1]
      }
    }
    if {$start ne ""} {
      foreach buffer [clock_buffers $start] {
        lappend candidates [list $buffer 1]
      }
    }
    foreach candidate $candidates {
      lassign $candidate buffer step
      set name [$buffer getName]
      if {[dict exists $tried "$name $step"]} continue
      dict set tried "$name $step" 1
      set master [[$buffer getMaster] getName]
      set stepped [flavour_step $master $step]
      if {$stepped eq "" || [get_lib_cells -quiet $stepped] eq ""} continue
      set cell [get_cells $name]
      set endpoint_before [get_property $endpoint slack_max]
      set slew_before [clock_pin_slew $buffer]
      set spread_before [port_spread]
      replace_cell $cell $stepped
      set now [setup_state]
      set keep [expr {[get_property $endpoint slack_max] > $endpoint_before + 0.05
        && [lindex $now 0] >= [lindex $state 0] - 1e-14
        && [lindex $now 1] >= [lindex $state 1] - 1e-14
        && [lindex $now 2] >= min([lindex $state 2], 1e-12) - 1e-14
        && [lindex $now 3] <= [lindex $state 3]
        && [clock_pin_slew $buffer] <= max(62.0, $slew_before)
        && [port_spread] <= max(38.0, $spread_before)}]
      if {$keep} {
        set state $now
        incr setup_clock_swaps
        incr gained
        puts [format "eco: clock buffer %s from %s to %s for setup, setup %.2f ps, hold %.2f ps" \
          $name $master $stepped [expr {[lindex $now 0] * 1e12}] [expr {[lindex $now 2] * 1e12}]]
      } else {
        replace_cell $cell $master
      }
    }
  }
  if {!$gained} break
}
puts [format "eco: %d clock buffers swapped for setup, setup %.1f ps, hold %.1f ps, port spread %.1f ps" \
  $setup_clock_swaps [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [port_spread]]

# The last hold pass, described above
set first_swaps $clock_swaps
hold_clock_swaps 0 3 43.0 1
puts [format "eco: %d clock buffers swapped in the last hold pass, setup %.1f ps, hold %.1f ps, port spread %.1f ps" \
  [expr {$clock_swaps - $first_swaps}] [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [port_spread 1]]

# Swap the drivers of nets over the slew or capacitance limit
# The SLVT flavour drives harder on the same footprint.
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set driver_swaps 0
foreach name [lsort -unique [electrical_violators]] {
  regsub -all {([][])} $name {\\\1} pattern
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq ""} {
    error "eco: the violating pin $name is not found"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set faster [faster_flavour [get_property $cell ref_name]]
    if {$faster ne "" && ![string match *u_sel_buf [get_full_name $cell]]} {
      replace_cell $cell $faster
      incr driver_swaps
    }
  }
}
puts "eco: $driver_swaps drivers of slew or capacitance misses swapped to SLVT"
report_stage_usage 6_4_swap

# Fail if a swap moved a pin
set after [net_signatures]
set moved 0
dict for {name pins} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
    incr moved
  }
}
if {$moved > 0 || [dict size $after] != [dict size $before]} {
  error "eco: $moved nets changed their pins; the routed wires no longer fit"
}

# Report what is left for the hold stage
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::teeStringEnd]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses after the swaps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [regexp -all -line {VIOLATED} $electrical]]

global_connect
check_supplies
write_db $build_dir/6_eco.odb

# Extract the swapped design again and report at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco.spef
}
sta::redirect_file_begin $reports_dir/6_eco_area.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
sta::redirect_file_end
report_vt_share 6_eco
save_layout_image $reports_dir/6_eco.png
report_stage_usage 6_eco
