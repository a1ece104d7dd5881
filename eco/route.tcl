# Detailed routing of the ECO's nets, every other wire held as a fixed shape

# The router reroutes the wires around the nets that it routes, and neither
# FIXED wires nor dont_touch stops it. Five routes of run r16 on the changed
# database stopped at 420 to 11,041 violations, mostly shorts between new and
# kept wires that the router could not move. This session therefore reads the
# change stage's DEF ('signoff help closing' reports a crash when this starts
# from the database), turns every kept net into a special net whose shapes are
# special wires, and routes only the nets that the change stage listed. The
# splice stage writes their wires into the change stage's database.
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/settings.tcl
source $eco_dir/wires.tcl

read_libraries
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/6_change.def
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The nets to route
set file [open $reports_dir/6_change_nets.txt]
set to_route [split [string trim [read $file]] \n]
close $file
set route_set [dict create]
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the change is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: net $name of the change still has wires"
  }
  dict set route_set $name 1
}

# Held nets that an earlier round of this database freed, to be routed as
# well. The file keeps the DEF's checksum with each name, so that a changed
# DEF starts again from the change stage's list.
set checksum [lindex [exec sha1sum $build_dir/6_change.def] 0]
set freed_file $reports_dir/6_route_freed.txt
set freed {}
if {[file exists $freed_file]} {
  set file [open $freed_file]
  while {[gets $file line] >= 0} {
    lassign $line sum name
    if {$sum ne $checksum || [dict exists $route_set $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: freed net $name is not in the DEF"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set route_set $name 1
    lappend to_route $name
    lappend freed $name
  }
  close $file
}

# Hold every other wire as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $route_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      error "eco: net [$net getName] has no wires and is not in the change"
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $tech $block [wire_steps $wire]] {
    switch -- [lindex $shape 0] {
      tech_via {
        odb::dbSBox_create $swire [$tech findVia [lindex $shape 1]] [lindex $shape 2] [lindex $shape 3] NONE
      }
      via {
        odb::dbSBox_create $swire [$block findVia [lindex $shape 1]] [lindex $shape 2] [lindex $shape 3] NONE
      }
      default {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, [llength $to_route] nets to route"
report_stage_usage 6_route_hold

# Route the listed nets. Where the router leaves a violation against a held
# net, which it cannot move, the session frees that net for the next round
# and ends with exit code 3, and make starts the route again, up to four
# rounds in all. ECO_ROUTE_ROUND names the round. The first route of run
# r16's sixth attempt kept seven violations, all between one routed and one
# held net on M2, from its third iteration to its 20th, so rounds before the
# last stop after 12 iterations. A second global route in the same session
# left a freed net's pin outside its guides (DRT-0218), hence the new
# session.
set round 4
if {[info exists ::env(ECO_ROUTE_ROUND)]} {
  set round $::env(ECO_ROUTE_ROUND)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_route_congestion.rpt
report_stage_usage 6_route_global
set limit [expr {$round < 4 ? {-droute_end_iter 12} : {}}]
detailed_route -output_drc $reports_dir/6_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$limit
report_stage_usage 6_route_detailed
if {![file exists $reports_dir/6_route_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set file [open $reports_dir/6_route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $text]
puts "eco: round $round of routing ends with $violations violations"
set file [open $reports_dir/6_route_nets.txt w]
puts $file [join [lsort $to_route] \n]
close $file
puts "eco: [llength $to_route] nets routed, of which [llength $freed] were freed: $freed"
if {$violations > 0 && $round < 4} {
  set to_free {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {![dict exists $route_set $name]} {
      lappend to_free $name
    }
  }
  set to_free [lsort -unique $to_free]
  if {[llength $to_free]} {
    set file [open $freed_file a]
    foreach name $to_free {
      puts $file [list $checksum $name]
    }
    close $file
    puts "eco: held nets freed for the next round: $to_free"
    exit 3
  }
}

# Write the routed nets' wires for the splice stage
set file [open $build_dir/6_route_wires.txt.new w]
foreach name $to_route {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco: net $name is not routed"
  }
  puts $file [list $name [wire_steps $wire]]
}
close $file

# Fail on any violation that the router left
if {$violations > 0} {
  error "eco: the route of the change has $violations violations"
}
file rename -force $build_dir/6_route_wires.txt.new $build_dir/6_route_wires.txt
