# Global routing of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Load the clock tree database
read_libraries
read_db $build_dir/5_cts.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use
set_flow_padding
set_dont_touch [get_cells u_mbist.*u_sel_buf]

# Reserve part of each routing layer for the detailed router
set_routing_adjustments

# Route globally
global_route -congestion_iterations 30 -congestion_report_file $reports_dir/6_1_congestion.rpt -verbose
report_stage_usage 6_1_global

# Repair timing on global-route parasitics
estimate_parasitics -global_routing
repair_electrical 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_1_congestion_design.rpt

# Leave setup and hold to the routed database. The setup misses left after
# the clock tree are on the admission path from the hit port, and on
# global-route parasitics neither setup nor hold repair made a move in 7
# minutes of its first pass.
report_stage_usage 6_2_repair

check_placement -verbose
write_db $build_dir/6_1_global.odb

# Report the repaired design
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_vt_share 6_1_global
save_layout_image $reports_dir/6_1_global.png
report_stage_usage 6_1_global_done
