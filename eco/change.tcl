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
set pin_changed $changed

# Route the wires around the change again as well
# The router cannot move a kept net, which has no guide. Routes of run r16
# that kept every other wire stopped at 420 to 1,379 violations, mostly
# shorts between changed and kept wires on M2 to M4 around the change. Every
# net with a wire on M1 to M4 inside the box of the changed nets' pins, with
# 1 um around it, is therefore routed again in its global route guides.
# Clock nets keep their wires, so that the trees stay as signed off.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region_x0 [[$block getDieArea] xMax]
set region_y0 [[$block getDieArea] yMax]
set region_x1 0
set region_y1 0
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set region_x0 [expr {min($region_x0, [$box xMin] - $dbu)}]
    set region_y0 [expr {min($region_y0, [$box yMin] - $dbu)}]
    set region_x1 [expr {max($region_x1, [$box xMax] + $dbu)}]
    set region_y1 [expr {max($region_y1, [$box yMax] + $dbu)}]
  }
}
puts [format "eco: change region %.3f %.3f to %.3f %.3f um" [expr {$region_x0 / double($dbu)}] \
  [expr {$region_y0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] [expr {$region_y1 / double($dbu)}]]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set around 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set inside 0
  $path_iterator begin $wire
  while {!$inside && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      if {[[$path_shape cget -layer] getName] ni {M1 M2 M3 M4}} continue
      set shape [$path_shape cget -shape]
      if {[$shape xMax] > $region_x0 && [$shape xMin] < $region_x1 && [$shape yMax] > $region_y0 \
          && [$shape yMin] < $region_y1} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    odb::dbWire_destroy $wire
    lappend changed [$net getName]
    incr around
  }
}
puts "eco: $around nets around the change are routed again, [llength $changed] in all"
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
report_checks -path_delay max -through [get_nets eco_net_*] -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_nets eco_net_*] -format full_clock_expanded -digits 1

# Give the cells back the flavours that the router saw
# Release 1.0's eco stage swapped threshold flavours after routing, and the
# router reads some swapped cells' views as too close to the wires around
# them (1,379 violations away from the change in a first route of run r16).
# The route stage swaps them to the final flavours again once it has routed.
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $start_dir/6_route.odb
set routed_master [dict create]
foreach inst [[[$route_db getChip] getBlock] getInsts] {
  dict set routed_master [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $route_db
set swaps [open $reports_dir/6_change_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_master $name] || [dict get $routed_master $name] eq $master} continue
  if {![$inst swapMaster [[ord::get_db] findMaster [dict get $routed_master $name]]]} {
    error "eco: $name cannot take its routed master back"
  }
  puts $swaps [list $name $master]
  incr swapped
}
close $swaps
puts "eco: $swapped cells take the flavour of release 1.0's route stage"

# Guides for every net. The routing stage keeps those of the changed nets
# only, and gives one back to a kept net if the router needs it.
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_change_congestion.rpt

# Widen the guides of the changed nets
# The kept nets have no guides, so the router cannot move them, and the
# global router's guides for the changed nets pass over tracks that kept
# wires fill. Three routes of run r16 stopped at 420 to 1,379 violations,
# mostly shorts between changed and kept wires on M2 to M4 around the
# change. Each changed net may therefore use every routing layer over the
# box of its pins and 3 um around it.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set margin [expr {3 * [$tech getDbUnitsPerMicron]}]
foreach name $pin_changed {
  set net [$block findNet $name]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 0
  set y1 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 == 0} continue
  set box [odb::new_Rect [expr {max(0, $x0 - $margin)}] [expr {max(0, $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
  $net clearGuides
  # Each guide names the layer that it reaches by a via, as the global
  # router's own guides do
  foreach {layer up} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $up] $box 0
  }
}
puts "eco: guides of [llength $pin_changed] changed nets widened"
check_supplies
write_db $build_dir/6_change.odb
report_stage_usage 6_change
