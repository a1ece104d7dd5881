# Timing ECO of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Load the routed database and the route stage's parasitics
read_libraries
read_db $build_dir/6_route.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Record each net's pins with their cells' footprints and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A swap between threshold flavours keeps the pins' shapes
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# Repair setup by threshold swaps alone
# A swap to the SLVT flavour keeps the footprint and the pins, so every wire
# stays as routed. Buffers and resized cells would need the detailed router
# again, and on run r08's database the router, started on the kept wires in
# a session of its own, stopped with DRT-1231 (a kept pin without an access
# point in its worker) after 20% of its first iteration. Each round takes the
# cells of the failing paths at SS, leaves out those whose outputs have less
# than 15 ps of hold slack, and swaps the rest.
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
    -endpoint_path_count 1 -slack_max 0]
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

# Report what is left. Hold and slew misses left here would need new cells
# and so the detailed router again.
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
