# Placement of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

# Load the power grid database
read_libraries
read_db $build_dir/3_pdn.odb
read_flow_sdc
set_parasitics
set_flow_dont_use
set_flow_padding

# Keep the BIST select buffer, whose output carries the mbist mode's case analysis
set_dont_touch [get_cells u_mbist.*u_sel_buf]

# Swap in scan flops
swap_scan_flops

# Spread the tie cells, one per load cluster
repair_tie_fanout TIELOx1_ASAP7_75t_$vt_tag/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$vt_tag/H

# Remove synthesis buffers ahead of timing-driven placement
remove_buffers

# Place globally, timing-driven only. In routability mode the placer never
# reached its congestion target on this design and then diverged (GPL-0305),
# so congestion is judged at global routing instead. Stop at an overflow of
# 0.2 and let detailed placement legalize the rest. Below that, the logic that
# drives the SRAM pins presses against the blocked mouths of the channels, and
# the placer spread the band until the wirelength rose from 0.58 to 1.5 m at
# 0.10, with a target density of 0.55 or 0.65 alike.
# At 0.55 the netlist with the hit decoded behind HASH diverged at an overflow
# of 0.29 (wirelength 0.63 to 0.79 m in 30 iterations), which scattered the
# event queue's entries over the whole band (queue wirelength 8,400 to
# 43,700 um, run r09). A target of 0.60 ends at 0.57 m without the jump.
set place_density 0.60
global_placement -timing_driven -density $place_density -overflow 0.2
write_db $build_dir/4_1_global.odb
report_stage_usage 4_1_global

# Stitch the chains in placement order
stitch_scan_chains $reports_dir/scan_chains.txt

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_tag

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_electrical
report_stage_usage 4_2_repair

# Move logic out of the channels and their mouths before each legalization.
# Global placement stops with some logic still over the soft blockages there,
# and repair adds more, but the detailed placer ignores soft blockages.
# Buffers may stay, since they serve the SRAM pins.
proc clear_channels {} {
  set moved 0
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [regexp {^(BUF|HB|INV)} [$master getName]] ||
          [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
          [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
        $inst setLocation [$box xMin] [expr {[$area yMin] - 2 * [$master getHeight]}]
        incr moved
      }
    }
  }
  return $moved
}

# Legalize, and again while the legalizer has put logic back over a channel
proc legalize_outside_channels {} {
  clear_channels
  detailed_placement
  for {set round 0} {$round < 3 && [clear_channels] > 0} {incr round} {
    detailed_placement
  }
}

# Legalize
legalize_outside_channels
optimize_mirroring
check_placement -verbose

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
report_stage_usage 4_3_timing

# Legalize the repairs
legalize_outside_channels
check_placement -verbose
estimate_parasitics -placement

# Connect the new cells to the grid and check the result
global_connect
check_supplies
check_constraints

write_db $build_dir/4_place.odb

# Report area, cells and flavours
sta::redirect_file_begin $reports_dir/4_place_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end
report_vt_share 4_place
save_layout_image $reports_dir/4_place.png
report_stage_usage 4_place
