# Finishing of Straubing-DRE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Load the repaired database
read_libraries
read_db $build_dir/6_eco.odb
set clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_parasitics

# Fill the rows, decaps first
# The placer fills each threshold flavour's implant with its own fillers.
set fill_cells {}
foreach tag {L SL R} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the database and its views, ahead of the slow grid check, so that the
# GDS can be streamed meanwhile
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc -no_timestamp $build_dir/6_final.sdc
check_supplies

# Extract and report timing at the slow and fast corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
sta::redirect_file_begin $reports_dir/6_final_area.txt
report_design_area
report_cell_usage
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
sta::redirect_file_end
report_vt_share 6_final
save_layout_image $reports_dir/6_final.png
report_stage_usage 6_final
