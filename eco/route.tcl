# Detailed routing of the changed nets of an ECO

# A session of its own, without the parasitics and timing graph of the ECO.
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/settings.tcl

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

# Keep guides only on the nets without wires. The router routes every net
# that has guides, and with guides on every net of run r05 it started over.
# The guides of the kept nets are put aside for the retries below.
set put_aside [dict create]
set to_route 0
foreach net [$block getNets] {
  if {![routable $net]} continue
  if {[$net getWire] eq "NULL"} {
    incr to_route
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set via_layer [$guide getViaLayer]
    lappend guides [list [$guide getLayer] [expr {$via_layer eq "NULL" ? "NULL" : $via_layer}] \
      [$guide getBox] [$guide isCongested]]
  }
  dict set put_aside [$net getName] $guides
  $net clearGuides
}
puts "eco: $to_route nets to route"

# Route. The router can stop with DRT-1231 on a pin of a kept net that it
# has ripped up, and for which it now finds no access point. That net's
# wires are taken off as well, its guides given back, and the router started
# again, up to eight times. Each attempt takes most of an hour, so the pins
# are kept with the database's checksum, and a later session on the same
# database starts with them.
proc route_again {pin} {
  global block put_aside rerouted
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: the router's pin $pin is not found"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set name [$net getName]
  if {![dict exists $put_aside $name]} {
    error "eco: DRT-1231 on $pin, whose net $name is already routed again"
  }
  odb::dbWire_destroy [$net getWire]
  foreach guide [dict get $put_aside $name] {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
  dict unset put_aside $name
  lappend rerouted $name
  puts "eco: $name on the router's pin $pin is routed again"
}
set rerouted {}
set checksum [lindex [exec sha1sum $build_dir/6_change.odb] 0]
set pin_file $reports_dir/6_route_no_access_pins.txt
if {[file exists $pin_file]} {
  set file [open $pin_file]
  while {[gets $file line] >= 0} {
    lassign $line sum pin
    if {$sum eq $checksum} {
      route_again $pin
    }
  }
  close $file
}
for {set attempt 1} {$to_route > 0 && $attempt <= 8} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports_dir/6_route_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set file [open $pin_file a]
  foreach pin [lsort -unique $pins] {
    puts $file [list $checksum $pin]
    route_again $pin
  }
  close $file
  puts "eco: attempt $attempt stopped with DRT-1231"
}
puts "eco: [llength $rerouted] kept nets routed again after DRT-1231: $rerouted"
report_stage_usage 6_route_detailed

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
report_vt_share 6_route
save_layout_image $reports_dir/6_route.png
report_stage_usage 6_route
