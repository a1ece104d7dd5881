# Cut-packet ECO of Straubing-DRE: gate change, legalization and global route

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/settings.tcl
source $eco_dir/../flow/eco_common.tcl

# Load release 1.0's final database with its parasitics
set start_dir [file normalize $::env(ECO_START)]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
read_libraries
read_db $start_dir/6_final.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use
set block [ord::get_db_block]
file copy -force $start_dir/reports/scan_chains.txt $reports_dir/scan_chains.txt

# Take the fill out, since new cells need its sites
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells taken out"
set before [net_signatures]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}

# Change the gates
source $eco_dir/cut_hit.tcl
global_connect

# Place each new cell at the mean of the placed cells that it connects to
# New cells that feed only new cells follow once those are placed.
proc place_near_neighbours {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}
set waiting $eco_cells
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    if {![place_near_neighbours $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "eco: [llength $left] new cells have no placed neighbour"
  }
  set waiting $left
}

# Legalize the new cells around the kept ones
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
set_flow_padding
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %-28s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Take the wires off every net whose pins changed
set after [net_signatures]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] nets changed and are routed again"
set file [open $reports_dir/6_change_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file

# Time the change on release 1.0's extraction, the new wires estimated
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets eco_net_*] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets eco_net_*] -format full_clock_expanded -digits 1

# Guides for every net. The routing stage keeps those of the changed nets
# only, and gives one back to a kept net if the router needs it.
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_change_congestion.rpt
check_supplies
write_db $build_dir/6_change.odb
report_stage_usage 6_change
