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

# Route again the kept nets whose wires lie over a new cell
# A new cell takes sites that fill held. A kept wire on M1 or V1 over it would
# short its pins, and one on M2 that crosses a signal pin's span in x takes a
# track that reaches that pin. Those nets lose their wires and are routed
# again with the changed nets. An M2 wire over the cell that crosses no pin's
# span takes no such track and stays, held like every other wire, the clock
# trees' included, as release 1.0 routed it. In run r17, 3 of 65 such nets
# crossed no pin.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set cell_boxes {}
foreach inst $eco_cells {
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend spans [list [$pin_box xMin] [$pin_box xMax]]
  }
  lappend cell_boxes [list [$inst getBBox] $spans]
}
proc over_new_cell {net} {
  global path_iterator path path_shape cell_boxes
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set layer [[$path_shape cget -layer] getName]
      if {$layer ni {M1 V1 M2}} continue
      set shape [$path_shape cget -shape]
      foreach cell_box $cell_boxes {
        lassign $cell_box box spans
        if {!([$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] \
            && [$shape yMin] < [$box yMax])} continue
        if {$layer ne "M2"} {
          return 1
        }
        foreach span $spans {
          if {[$shape xMax] > [lindex $span 0] && [$shape xMin] < [lindex $span 1]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set over 0
set clock_over {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[over_new_cell $net]} {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_over [$net getName]
    }
    odb::dbWire_destroy [$net getWire]
    lappend changed [$net getName]
    incr over
  }
}
puts "eco: $over kept nets over the new cells are routed again, [llength $changed] in all"
if {[llength $clock_over]} {
  puts "eco: clock nets routed again: $clock_over"
}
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

# The route stage reads the DEF in a session of its own, where every kept
# wire is held as a fixed shape
check_supplies
write_db $build_dir/6_change.odb
write_def $build_dir/6_change.def
report_stage_usage 6_change
