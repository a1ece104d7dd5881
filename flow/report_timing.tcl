# Timing of one stage in one mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)

# Load the stage in the mode's constraints, as sign-off reads them
read_libraries
read_db $build_dir/$stage.odb
set clock_tree_built [expr {[string index $stage 0] >= 5}]
read_sdc_files [list $sdc_dir/$mode.sdc $sdc_dir/dre.sdc]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitics
if {[file exists $build_dir/$stage.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

# Write the worst paths
set report_file $reports_dir/${stage}_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Write the port budget paths, worst first
foreach {delay scene} {max slow min fast} {
  report_checks -path_delay $delay -scenes $scene -from [all_inputs -no_clocks] -group_path_count 3 \
    -format end -digits 1 >> $report_file
  report_checks -path_delay $delay -scenes $scene -to [all_outputs] -group_path_count 3 \
    -format end -digits 1 >> $report_file
}

# Summarize setup at SS and hold at FF
set line [format "%-10s %-6s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %9.1f ps" \
  $stage $mode \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts "timing: $line"
set summary [open $reports_dir/${stage}_timing.txt a]
puts $summary $line
close $summary
