# Hold and slew ECO of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_common.tcl

# Load the swapped database with its parasitics at all three corners, since
# sign-off judges hold at TT as well as FF, and clock pin slew at TT
set eco_corners {slow typical fast}
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_eco.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use
set_flow_padding
# The BIST select buffer carries the mbist mode's case analysis
set_dont_touch [get_cells u_mbist.*u_sel_buf]
# Nets that repair changes are estimated from placement until they are
# extracted again; every other net keeps its extracted wire
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}

proc report_eco_slack {label} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [utl::teeStringEnd]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [regexp -all -line {VIOLATED} $electrical]]
}
report_eco_slack "before repair"
set before [net_signatures]

# Cells in place now, which legalization must not move
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair the slew and capacitance misses that the threshold swaps left, with
# a small margin, then hold at every corner with a 5 ps margin. Run r10's
# sign-off had 121 endpoints under 0 ps at FF and 231 under 5 ps.
repair_design -slew_margin 5 -cap_margin 5
report_eco_slack "after slew repair"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
report_eco_slack "after hold repair"
report_stage_usage 6_5_repair

# Legalize the new and resized cells around the kept ones
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept $name]} {
    regsub {_ASAP7_75t_(L|R|SL)$} [dict get $kept $name] {} was
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
    # A resized cell keeps its place but not its width: leave it free
    if {$was eq $now} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved [$inst getName]
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $kept [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "eco: [llength $moved] new or resized cells legalized"
report_eco_slack "after legalization, placement estimates on the new nets"

# Take the wires off every net whose pins changed or moved
set after [net_signatures]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed nets changed and are routed again"

# Guides for every net. The routing stage keeps those of the changed nets
# only, and gives one back to a kept net if the router needs it.
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_5_congestion.rpt
check_supplies
write_db $build_dir/6_hold_grt.odb
report_stage_usage 6_5_eco_hold
