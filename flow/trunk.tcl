# SRAM clock trunk repeaters of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Load the globally routed database
read_libraries
read_db $build_dir/6_1_global.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use
set_dont_touch [get_cells u_mbist.*u_sel_buf]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the long trunks
# Each SRAM's clock runs from sram_clkbuf_N_a beside its tree node to
# sram_clkbuf_N_b beside the pin. A node two levels up the tree can lie at the
# south edge of the core, and a trunk of 253 um in run r21 reached 341 ps at
# the far buffer at SS once routed, over the kit's 320 ps, where the others,
# of 100 to 214 um, read 72 to 136 ps. A repeater halfway cuts each half's
# wire delay to about a quarter. Trunks longer than 230 um get one.
set trunks {}
foreach net [$block getNets] {
  if {![regexp {^sram_clkbuf_(\d+)_a_out$} [$net getName] -> index]} continue
  lassign [[$block findInst sram_clkbuf_${index}_a] getLocation] near_x near_y
  lassign [[$block findInst sram_clkbuf_${index}_b] getLocation] far_x far_y
  set length [expr {(abs($far_x - $near_x) + abs($far_y - $near_y)) / double($dbu)}]
  puts [format "trunk: sram_clkbuf_%d_a to _b, %.1f um" $index $length]
  if {$length > 230.0} {
    lappend trunks $index
  }
}
if {![llength $trunks]} {
  puts "trunk: no trunk over 230 um"
}

# Keep the repeaters south of the macro row
set row_top 1e18
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {min($row_top, [[$inst getBBox] yMin])}]
  }
}
set row_top [expr {$row_top - round(2.0 * $dbu)}]

# Place each repeater halfway along the trunk
# Any point inside the box between the two buffers halves a monotone route.
# Where the middle lies in the macro row, the point moves down to the row's
# edge and along x by as much.
set repeaters {}
foreach index $trunks {
  set near [$block findInst sram_clkbuf_${index}_a]
  set far [$block findInst sram_clkbuf_${index}_b]
  lassign [$near getLocation] near_x near_y
  lassign [$far getLocation] far_x far_y
  set half [expr {(abs($far_x - $near_x) + abs($far_y - $near_y)) / 2}]
  set y [expr {min(($near_y + $far_y) / 2, $row_top)}]
  set step [expr {max(0, $half - abs($y - $near_y))}]
  set step [expr {min($step, abs($far_x - $near_x))}]
  set x [expr {$near_x + ($far_x >= $near_x ? $step : -$step)}]
  set master [$near getMaster]
  set repeater [odb::dbInst_create $block $master sram_clkbuf_${index}_m]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set trunk [$block findNet sram_clkbuf_${index}_a_out]
  [$far findITerm A] disconnect
  [$repeater findITerm A] connect $trunk
  set output [odb::dbNet_create $block sram_clkbuf_${index}_m_out]
  $output setSigType CLOCK
  [$repeater findITerm Y] connect $output
  [$far findITerm A] connect $output
  lappend repeaters $repeater
  puts [format "trunk: sram_clkbuf_%d_m (%s) at %.3f %.3f um, %.1f um from either end" $index \
    [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$half / double($dbu)}]]
}

# Legalize the repeaters around the fixed cells
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
set_flow_padding
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach repeater $repeaters {
  lassign [$repeater getLocation] x y
  puts [format "trunk: %s legalized at %.3f %.3f um" [$repeater getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# Route globally again, and repair slew on the new routes
# The global stage's repair is followed by an incremental route that
# lengthens some of the repaired nets. On run r22's trunk database 12 nets
# read over 224 ps, the 30% margin's limit, among them net6075 (26 loads over
# 80 um) at 261.6 ps, which routed at 326 ps at SS, over the kit's 320 ps. A
# fresh route gives the repair every net's route, which the incremental
# router of a new session does not hold.
set_routing_adjustments
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_1_trunk_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_electrical 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_1_trunk_repair_congestion.rpt
check_placement -verbose
write_db $build_dir/6_1_trunk.odb

# Report the trunks on global routes
estimate_parasitics -global_routing
foreach index $trunks {
  puts [format "trunk: sram_clkbuf_%d, %.1f ps at the repeater, %.1f ps at the far buffer on global routes" \
    $index [get_property [get_pins sram_clkbuf_${index}_m/A] slew_max] \
    [get_property [get_pins sram_clkbuf_${index}_b/A] slew_max]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_stage_usage 6_1_trunk
