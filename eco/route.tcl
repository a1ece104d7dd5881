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

# What earlier rounds decided: held nets to show to the router as ordinary
# wires, and held nets to free and route again. The build's rounds file keeps
# the DEF's checksum with each name, so that a changed DEF starts again from
# the change stage's list and the seed. eco/route_seed.txt keeps what the rounds of
# runs r17 and r18 decided, without a checksum, so that a rebuild starts from it:
# showing a held net costs the router time only, and freeing one adds it to
# the nets routed again. It is read before the build's own file.
set checksum [lindex [exec sha1sum $build_dir/6_change.def] 0]
set rounds_file $reports_dir/6_route_rounds.txt
set freed {}
set shown [dict create]
set decisions {}
set file [open eco/route_seed.txt]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
  lappend decisions [linsert $line 0 $checksum]
}
close $file
if {[file exists $rounds_file]} {
  set file [open $rounds_file]
  while {[gets $file line] >= 0} {
    lappend decisions $line
  }
  close $file
}
foreach line $decisions {
  lassign $line sum kind name
  if {$sum ne $checksum || [dict exists $route_set $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of an earlier round is not in the DEF"
  }
  if {$kind eq "show"} {
    dict set shown $name 1
    continue
  }
  if {$kind ne "free"} {
    error "eco: unknown decision $kind for net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set route_set $name 1
  dict unset shown $name
  lappend to_route $name
  lappend freed $name
}
puts "eco: [llength $freed] held nets freed and [dict size $shown] shown by the seed and earlier rounds"

# Hold every other wire as special wiring
set held 0
set held_steps [dict create]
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
  set steps [wire_steps $wire]
  dict set held_steps [$net getName] $steps
  foreach shape [wire_shapes $tech $block $steps] {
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

# Route the listed nets in rounds, each a session of its own, up to five.
# ECO_ROUTE_ROUND names the round. A held net that a violation of a routed
# net names is shown to the router as ordinary wires in the next round: the
# router does not move a net without guides, and it holds its wires to every
# rule against such a net, which it does not against special wiring. A shown
# net that a violation still names is freed and routed in the next round.
# The session then ends with exit code 3, and make starts the next round.
# Rounds before the last stop after 12 iterations: the first route of run
# r16's sixth attempt kept seven violations from its third iteration to its
# 20th. A second global route in one session left a freed net's pin outside
# its guides (DRT-0218), hence a session for each round.
set last_round 5
set round $last_round
if {[info exists ::env(ECO_ROUTE_ROUND)]} {
  set round $::env(ECO_ROUTE_ROUND)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_route_congestion.rpt
report_stage_usage 6_route_global

# Shown nets get their wires back as ordinary wires without guides, once the
# global router has seen them as blockages
dict for {name value} $shown {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $net clearGuides
  write_wire $net [dict get $held_steps $name]
}
puts "eco: [dict size $shown] held nets shown to the router as ordinary wires"
set limit [expr {$round < $last_round ? {-droute_end_iter 12} : {}}]
# The router can stop with DRT-1231 on a pin of a shown net for which it
# finds no access point (a scan enable net in run r17's third round). That
# net is freed for the next round.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports_dir/6_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  {*}$limit} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set to_free {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router's pin $pin is not found"
    }
    set name [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    if {![dict exists $shown $name] || $round == $last_round} {
      error "eco: detailed route failed on $pin of net $name: $message"
    }
    lappend to_free $name
  }
  if {![llength $to_free]} {
    error "eco: detailed route failed: $message"
  }
  set file [open $rounds_file a]
  foreach name [lsort -unique $to_free] {
    puts $file [list $checksum free $name]
  }
  close $file
  puts "eco: shown nets freed in the next round after DRT-1231: [lsort -unique $to_free]"
  exit 3
}
report_stage_usage 6_route_detailed
if {![file exists $reports_dir/6_route_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set file [open $reports_dir/6_route_drc.rpt]
set text [read $file]
close $file
# Violations that name a routed net count. Those between two kept nets lie
# between wires that release 1.0 routed and signed off, and that no round
# moves: the router reads some of them only because one side is special
# wiring (seen as end-of-line keep-outs between held and shown nets).
set violations 0
set kept_only 0
set to_show {}
set to_free {}
foreach {match srcs} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
  set nets {}
  foreach {net_match name} [regexp -all -inline {net:(\S+)} $srcs] {
    lappend nets $name
  }
  set routed 0
  foreach name $nets {
    if {[dict exists $route_set $name]} {
      set routed 1
    }
  }
  if {!$routed} {
    incr kept_only
    continue
  }
  incr violations
  foreach name $nets {
    if {[dict exists $route_set $name]} continue
    if {[dict exists $shown $name]} {
      lappend to_free $name
    } else {
      lappend to_show $name
    }
  }
}
puts "eco: round $round of routing ends with $violations router violations of routed nets and $kept_only between kept nets"

# Corner spacing between routed and held wires
# The router does not hold its wires to the corner spacing of M1 to M3
# against special wiring: the first route of run r17 was clean for the
# router, and sign-off's routing and drc checks found 58 corner-to-corner
# spacings under 20 nm on M2 and M3, each between a routed and a held net.
# Every pair of a routed and a held rectangle on those layers that lie
# diagonally apart, with either facing corner convex, is counted here as a
# violation against the held net when the larger of the two gaps is under
# the rule's spacing (the rule has no CORNERTOCORNER keyword, so the gap is
# not measured along the diagonal). A corner is convex when no other shape
# of the same net on the layer covers any of the three unit squares outside
# it. On the first route sign-off found 58 pairs. This check counted 102
# pairs there, all 58 among them; with both corners required to be convex
# it counted 42 and missed 16, and without the convexity test it counted
# 143. A pair counted in excess only shows a held net to the router. Shown
# nets are left to the router, which holds routed wires to the rule against
# them: in a trial route with 91 shown nets, the check with both corners
# required to be convex found no pair against a shown net, while the check
# here, wider, counted pairs that the router had accepted and freed their
# nets for nothing. M1 carries the cells' pins, which this check does not
# read, and sign-off found none there.
set corner_rule {M2 20 M3 20}
proc convex_corner {x y dx dy rects} {
  # Unit squares outside the corner (x, y), which faces (dx, dy), by their
  # centres in half units
  set x2 [expr {2 * $x}]
  set y2 [expr {2 * $y}]
  foreach {px py} [list [expr {$x2 + $dx}] [expr {$y2 - $dy}] [expr {$x2 - $dx}] [expr {$y2 + $dy}] \
      [expr {$x2 + $dx}] [expr {$y2 + $dy}]] {
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {2 * $x0 < $px && $px < 2 * $x1 && 2 * $y0 < $py && $py < 2 * $y1} {
        return 0
      }
    }
  }
  return 1
}
proc layer_rects {steps} {
  global tech block corner_rule
  set rects {}
  foreach shape [wire_shapes $tech $block $steps] {
    lassign $shape kind
    if {$kind in {via tech_via}} {
      lassign $shape kind name x y
      set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $corner_rule $layer]} continue
        lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[dict exists $corner_rule $kind]} {
      lappend rects $shape
    }
  }
  return $rects
}
set bin 1000
set routed_bins [dict create]
set routed_rects [dict create]
foreach name $to_route {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set rects [layer_rects [wire_steps $wire]]
  dict set routed_rects $name $rects
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    for {set bx [expr {($x0 - 20) / $bin}]} {$bx <= ($x1 + 20) / $bin} {incr bx} {
      for {set by [expr {($y0 - 20) / $bin}]} {$by <= ($y1 + 20) / $bin} {incr by} {
        dict lappend routed_bins [list $layer $bx $by] [list $name $x0 $y0 $x1 $y1]
      }
    }
  }
}
set corners {}
dict for {name steps} $held_steps {
  if {[dict exists $shown $name]} continue
  set held_rects [layer_rects $steps]
  foreach rect $held_rects {
    lassign $rect layer hx0 hy0 hx1 hy1
    set spacing [dict get $corner_rule $layer]
    set seen {}
    for {set bx [expr {$hx0 / $bin}]} {$bx <= $hx1 / $bin} {incr bx} {
      for {set by [expr {$hy0 / $bin}]} {$by <= $hy1 / $bin} {incr by} {
        if {![dict exists $routed_bins [list $layer $bx $by]]} continue
        foreach routed [dict get $routed_bins [list $layer $bx $by]] {
          lassign $routed other x0 y0 x1 y1
          set gap_x [expr {max($x0 - $hx1, $hx0 - $x1)}]
          set gap_y [expr {max($y0 - $hy1, $hy0 - $y1)}]
          if {$gap_x <= 0 || $gap_y <= 0 || max($gap_x, $gap_y) >= $spacing} continue
          # The routed corner faces the held shape, and the held corner faces
          # back
          set dx [expr {$hx0 >= $x1 ? 1 : -1}]
          set dy [expr {$hy0 >= $y1 ? 1 : -1}]
          set same_layer {}
          foreach other_rect [dict get $routed_rects $other] {
            if {[lindex $other_rect 0] eq $layer} {
              lappend same_layer $other_rect
            }
          }
          set routed_convex [convex_corner [expr {$dx > 0 ? $x1 : $x0}] [expr {$dy > 0 ? $y1 : $y0}] $dx $dy \
            $same_layer]
          set same_layer {}
          foreach other_rect $held_rects {
            if {[lindex $other_rect 0] eq $layer} {
              lappend same_layer $other_rect
            }
          }
          if {!$routed_convex && ![convex_corner [expr {$dx > 0 ? $hx0 : $hx1}] [expr {$dy > 0 ? $hy0 : $hy1}] \
              [expr {-$dx}] [expr {-$dy}] $same_layer]} continue
          set corner [list $layer $other $name [expr {($gap_x == $x0 - $hx1 ? $hx1 : $hx0) / 1000.0}] \
            [expr {($gap_y == $y0 - $hy1 ? $hy1 : $hy0) / 1000.0}]]
          if {$corner ni $seen} {
            lappend seen $corner
            lappend corners $corner
          }
        }
      }
    }
  }
}
set file [open $reports_dir/6_route_corners.txt w]
foreach corner $corners {
  puts $file [format "%s: %s and %s at %.3f %.3f um" {*}$corner]
}
close $file
puts "eco: [llength $corners] corner spacings under the rule between routed and special wires"
foreach corner $corners {
  lappend to_show [lindex $corner 2]
}
incr violations [llength $corners]
puts "eco: round $round of routing ends with $violations violations"
set file [open $reports_dir/6_route_nets.txt w]
puts $file [join [lsort $to_route] \n]
close $file
puts "eco: [llength $to_route] nets routed, of which [llength $freed] were freed: $freed"
puts "eco: [dict size $shown] held nets shown: [dict keys $shown]"
set to_show [lsort -unique $to_show]
set to_free [lsort -unique $to_free]
if {$violations > 0 && $round < $last_round && [llength $to_show] + [llength $to_free] > 0} {
  set file [open $rounds_file a]
  foreach name $to_show {
    puts $file [list $checksum show $name]
  }
  foreach name $to_free {
    puts $file [list $checksum free $name]
  }
  close $file
  puts "eco: held nets shown in the next round: $to_show"
  puts "eco: shown nets freed in the next round: $to_free"
  exit 3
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
