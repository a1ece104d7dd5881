# Detailed routing of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Load the globally routed database with its trunk repeaters
read_libraries
read_db $build_dir/6_1_trunk.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use

# Route in detail. DRT_END_ITER bounds the router's iterations, for a first
# look at a dirty layout.
set route_limit {}
if {[info exists ::env(DRT_END_ITER)]} {
  set route_limit [list -droute_end_iter $::env(DRT_END_ITER)]
}
# Write the violations of every iteration, to find where the first ones lie
detailed_route -output_drc $reports_dir/6_3_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_limit
report_stage_usage 6_3_detailed

# Check the result. The kit has no antenna rules, so check_antennas only
# confirms that nothing is left to repair.
check_antennas -report_file $reports_dir/6_route_antennas.txt
global_connect
check_supplies
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "route: $unrouted nets are not routed"
}

write_db $build_dir/6_route.odb

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
sta::redirect_file_begin $reports_dir/6_route_area.txt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_vt_share 6_route
save_layout_image $reports_dir/6_route.png
report_stage_usage 6_route
