# Clock tree of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Load the placed database
read_libraries
read_db $build_dir/4_place.odb
read_flow_sdc
set_parasitics
set_flow_dont_use
set_flow_padding
set_dont_touch [get_cells u_mbist.*u_sel_buf]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net before the tree is built.
# The tree builder gives macros a tree of their own, which clocked them about
# 170 ps ahead of the registers, so they are hung on the register tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the clk and tck trees from BUFx12, whose M5 wires the RC settings model
# Clusters of up to 16 sinks within 40 um. Clusters of 30 within 80 um left
# 1,030 clock pins over the kit's 60 ps at TT on the routed run r08, on leaf
# nets of 30 context registers. On run r10's placement, with placement
# estimates at TT, 16 within 40 um leave 26 pins over 40 ps (worst 76.8 ps)
# and a register arrival spread at SS of 44.9 ps from the 1st to the 99th
# percentile; 20 within 50 um leave 127 over 40 ps (49.3 ps spread), and 12
# within 30 um 7 over 40 ps but a 66.2 ps spread (see the plan, Clock tree).
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_$vt_tag -root_buf BUFx12_ASAP7_75t_$vt_tag \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
report_stage_usage 5_1_tree

# Tell whether a tree buffer is reached from the clk port through buffers
# alone, so that no clock gate lies between them
proc on_free_tree {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "clk"}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Find the leaf buffers of the free clk tree, those that drive register clock pins
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![on_free_tree $inst]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend leaf_buffers $inst
      break
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  error "cts: no leaf buffer found on the clk tree"
}

# Move stray sinks to the nearest leaf
# The builder closes two free leaves with sinks from both ends of the block:
# on run r11 clknet_leaf_2_clk_regs drove 12 registers at x = 8 to 14 um and
# 4 at x = 124 to 127 um, whose routed wire gave 62.3 ps of clock pin slew at
# TT. A register more than 50 um from the median of its leaf's registers goes
# to the nearest other free leaf of the same tree that drives fewer than 20
# sinks.
set stray_limit [expr {50 * $dbu}]
set leaf_sinks [dict create]
foreach leaf $leaf_buffers {
  set sinks {}
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$load isClocked] && [[$load getInst] isPlaced]} {
      lappend sinks $load
    }
  }
  dict set leaf_sinks [$leaf getName] $sinks
}
proc tree_of {leaf} {
  regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] {} tree
  return $tree
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set strays 0
set first_sinks $leaf_sinks
foreach leaf $leaf_buffers {
  set sinks [dict get $first_sinks [$leaf getName]]
  if {[llength $sinks] < 3} continue
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set mid_x [median $xs]
  set mid_y [median $ys]
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    if {abs($x - $mid_x) + abs($y - $mid_y) <= $stray_limit} continue
    set nearest ""
    set best 1e18
    foreach other $leaf_buffers {
      if {$other eq $leaf || [llength [dict get $leaf_sinks [$other getName]]] >= 20} continue
      if {[tree_of $other] ne [tree_of $leaf]} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} continue
    set target [[$nearest findITerm Y] getNet]
    $sink disconnect
    $sink connect $target
    dict lappend leaf_sinks [$nearest getName] $sink
    puts [format "cts: %s/%s moved from %s to %s, %.1f um from its driver" [[$sink getInst] getName] \
      [[$sink getMTerm] getName] [$leaf getName] [$nearest getName] [expr {$best / double($dbu)}]]
    incr strays
  }
}
puts "cts: $strays stray sinks moved to a nearer leaf"

# Drive each SRAM clock pin through two buffers: one beside the tree buffer
# one level above the nearest leaf, on the net that drives it, and one in
# the channel beside the clock pin, which sits at the far end of the macro
# from the logic. The two buffers and the 100 um wire up the channel stand in
# for the levels skipped. The branch is then moved up the tree or delayed
# until it meets the mean register arrival (below).
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc add_clock_buffer {name master net x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set sram_levels_up 1
set sram_trunks [dict create]
set channel_offset [expr {round(3.0 * $dbu)}]
set sram_index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent $nearest
  for {set level 0} {$level < $sram_levels_up} {incr level} {
    set above [driver_of [[$parent findITerm A] getNet]]
    if {$above eq "" || ![string match clkbuf_* [$above getName]]} {
      break
    }
    set parent $above
  }
  set master [$nearest getMaster]
  lassign [$parent getLocation] parent_x parent_y
  set trunk [add_clock_buffer sram_clkbuf_${sram_index}_a $master [[$parent findITerm A] getNet] \
    $parent_x $parent_y]

  # Put the second buffer in the channel, on the side of the pin away from the macro
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x <= [$macro_box xMin]} {
    set x [expr {$pin_x - $channel_offset - [$master getWidth]}]
  } else {
    set x [expr {$pin_x + $channel_offset}]
  }
  set local [add_clock_buffer sram_clkbuf_${sram_index}_b $master $trunk $x [expr {$pin_y - [$master getHeight]}]]
  $pin connect $local
  dict set sram_trunks [[$pin getInst] getName] [list [$block findInst sram_clkbuf_${sram_index}_a] $parent]
  puts [format "cts: %s/clk driven from above %s, %.1f um from the pin" [[$pin getInst] getName] \
    [$nearest getName] [expr {$best / double($dbu)}]]
  incr sram_index
}

# Balance the branches against the mean register arrival
# The builder balances each clock gate's branch on its own, so that the gated
# branches' mean arrivals spread by about 40 ps at SS, and it does not see the
# SRAM branches. Each branch whose sinks arrive early is delayed by buffers in
# front of its clock gate or SRAM clock pin, up to the mean arrival of all
# registers. Only delay can be added, so late branches stay as they are.
estimate_parasitics -placement
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

proc pin_arrival {term} {
  set arrival [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
  if {$arrival eq "" || [string is alpha $arrival]} {
    error "cts: no clock arrival at [[$term getInst] getName]"
  }
  return $arrival
}

# Collect the register clock pins of clk, by the gate that drives their branch
proc trace_branch {term} {
  set gate ""
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        return [list [$port getName] $gate]
      }
      return [list "" $gate]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate $driver
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" $gate]
    }
  }
  return [list "" $gate]
}
set register_sum 0.0
set register_count 0
set branch_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  lassign [trace_branch $term] root gate
  if {$root ne "clk"} continue
  set register_sum [expr {$register_sum + [pin_arrival $term]}]
  incr register_count
  if {$gate ne ""} {
    dict lappend branch_sinks [$gate getName] $term
  }
}
set target [expr {$register_sum / $register_count}]
puts [format "cts: mean arrival of %d registers %.1f ps at SS" $register_count $target]

# Delay a branch by buffers in front of its clock input until its mean arrival
# reaches the target
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_tag]
set delay_index 0
proc mean_arrival {terms} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [pin_arrival $term]}]
  }
  return [expr {$sum / [llength $terms]}]
}
proc delay_branch {clock_term sinks target} {
  global delay_master delay_index block
  set before [mean_arrival $sinks]
  set now $before
  set added 0
  while {$now < $target && $added < 6} {
    set net [$clock_term getNet]
    lassign [[driver_of $net] getLocation] x y
    set name clkdelay_${delay_index}
    set output [add_clock_buffer $name $delay_master $net $x $y]
    $clock_term disconnect
    $clock_term connect $output
    set delayed [mean_arrival $sinks]
    # Take the buffer out again when it overshoots by more than it gains
    if {$delayed - $target > $target - $now} {
      $clock_term disconnect
      $clock_term connect $net
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $output
      break
    }
    incr delay_index
    incr added
    set now $delayed
  }
  return [list $before $now $added]
}

dict for {gate sinks} $branch_sinks {
  set gate_term [[$block findInst $gate] findITerm CLK]
  lassign [delay_branch $gate_term $sinks $target] before now added
  if {$added > 0} {
    puts [format "cts: branch of %s from %.1f to %.1f ps with %d buffers" $gate $before $now $added]
  }
}
foreach pin $sram_clock_pins {
  # Move the trunk buffer up the tree while the SRAM is clocked late
  lassign [dict get $sram_trunks [[$pin getInst] getName]] trunk parent
  set arrival [pin_arrival $pin]
  set climbed 0
  while {$arrival > $target + 5.0} {
    set above [driver_of [[$parent findITerm A] getNet]]
    if {$above eq "" || ![string match clkbuf_* [$above getName]]} break
    set parent $above
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect [[$parent findITerm A] getNet]
    $trunk setLocation {*}[$parent getLocation]
    set arrival [pin_arrival $pin]
    incr climbed
  }
  if {$climbed > 0} {
    puts [format "cts: %s/clk moved %d levels up the tree, %.1f ps" [[$pin getInst] getName] $climbed $arrival]
  }
  lassign [delay_branch $pin [list $pin] $target] before now added
  puts [format "cts: %s/clk from %.1f to %.1f ps with %d buffers" [[$pin getInst] getName] $before $now $added]
}
puts "cts: $delay_index branch delay buffers"

# Legalize the tree
detailed_placement
estimate_parasitics -placement
write_db $build_dir/5_1_tree.odb

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the built tree
set clock_tree_built 1
read_flow_sdc
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner, worst path first and with a bounded
# number of moves, since each move retimes the propagated tree. Then repair
# hold with a margin of 10 ps: on run r08, repaired to 5 ps here, hold read
# -18.8 ps at global route and -48.2 ps at FF when routed, on scan inputs
# between leaf clusters, and the eco stage cannot add cells. At 25 ps, 11,056
# endpoints missed the margin and the repair stopped after 64 buffers
# (RSZ-0064).
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_iterations 300 -verbose

# Scan input ports take 50 ps more hold margin, in this session only. On run
# r13, scan_in[0] into u_input.buffer_word[4] SI read +31.2 ps at SS here
# and -14.4 ps at sign-off: the flow's multi-corner session counts the port
# from a reference 20 ps later at SS than sign-off's single-corner session,
# and the placement estimate gave the port's wires 24 ps more delay than
# routing. The same path keeps 515 ps of setup slack in func.
set_input_delay {*}[at_mean_arrival clk] -min -50 [get_ports scan_in*]
# The SRAM inputs take 10 ps more, in this session only, through an
# uncertainty of 18 ps on the SRAM clock pins, which replaces the clock's 8.
# On run r13, 5% of the SRAM input pins lost more than 21 ps of hold from
# here to routing at FF (placement estimates of their long wires): the worst,
# u_cand_w0 addr_in[5], read +13.1 ps here and -1.0 ps at sign-off after the
# eco swaps.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells *u_macro] -filter "name==clk"]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
report_stage_usage 5_2_timing

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the new cells to the grid and check the result
global_connect
check_supplies
check_constraints

write_db $build_dir/5_cts.odb

# Report area, tree, cells and flavours
sta::redirect_file_begin $reports_dir/5_cts_area.txt
report_design_area
report_cell_usage
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
report_cts -out_file $reports_dir/5_cts_tree.txt
report_vt_share 5_cts
save_layout_image $reports_dir/5_cts.png
report_stage_usage 5_cts
