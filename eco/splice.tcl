# Splice the ECO's routed nets into the change stage's database

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/settings.tcl
source $eco_dir/wires.tcl

read_libraries
read_db $build_dir/6_change.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use
set block [ord::get_db_block]

proc routable {net} {
  expr {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}
}

# Write each routed net's wires, and read them back against the route
# stage's steps. The nets that the change stage listed have no wires here;
# a net that the route stage freed loses its kept wires first.
set file [open $reports_dir/6_change_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file
set file [open $build_dir/6_route_wires.txt]
set spliced 0
set freed {}
while {[gets $file line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: routed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    if {[dict exists $changed $name]} {
      error "eco: changed net $name has wires in the database"
    }
    odb::dbWire_destroy [$net getWire]
    lappend freed $name
  }
  write_wire $net $steps
  if {[wire_steps [$net getWire]] ne $steps} {
    error "eco: the wires of $name read back differently"
  }
  incr spliced
}
close $file
puts "eco: wires of $spliced routed nets spliced, [llength $freed] of them freed by the route: $freed"

# Give back the flavours that the change stage took off for routing
set swap_file $reports_dir/6_change_swaps.txt
if {[file exists $swap_file]} {
  set file [open $swap_file]
  set swapped 0
  while {[gets $file line] >= 0} {
    lassign $line name master
    if {![[$block findInst $name] swapMaster [[ord::get_db] findMaster $master]]} {
      error "eco: $name cannot take its final master $master back"
    }
    incr swapped
  }
  close $file
  puts "eco: $swapped cells have their final flavours again"
}

# Fail on any net left without wires
check_antennas -report_file $reports_dir/6_route_antennas.txt
global_connect
check_supplies
set unrouted 0
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets are not routed"
}
write_db $build_dir/6_route.odb

# Report timing on the new extraction, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
sta::redirect_file_begin $reports_dir/6_route_area.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
report_checks -path_delay max -through [get_nets eco_net_*] -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -through [get_nets eco_net_*] -digits 1
report_vt_share 6_route
save_layout_image $reports_dir/6_route.png
report_stage_usage 6_route
