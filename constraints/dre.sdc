# Straubing-DRE interfaces and crossings

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty has a typical view only. Their
# setup and hold checks both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]

# Hit stream
set hit_inputs [get_ports {hit_valid hit_data*}]
set_input_delay {*}$core_clock -max 365 $hit_inputs
set_input_delay {*}$core_clock -min 0 $hit_inputs
set_output_delay {*}$core_clock -max 410 [get_ports hit_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hit_ready]

# Event stream
set event_outputs [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core_clock -max 455 $event_outputs
set_output_delay {*}$core_clock -min 0 $event_outputs
set_input_delay {*}$core_clock -max 410 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]

# Scan access, a fifth of the core clock period each way
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Test access port
set_input_delay {*}$test_clock -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$test_clock -min 0 [get_ports {tdo tdo_en}]

# Bound the core reset to two clk cycles. In func and mbist it reaches only
# the clear of the synchronizer's first stage, whose release the two clocked
# stages retime, so hold is not checked from the port. In shift, test_mode
# bypasses the stages and the reset reaches the core registers directly.
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the TAP reset to half a tck cycle, because tdo and tdo_en are held by
# falling-edge registers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Bound the start level into its clk synchronizer to one clk cycle. Any bound
# below the synchronizer's two cycles serves, and a short one keeps it local.
set start_sync [get_pins u_start_sync.sync_q1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# Bound the done level into its tck synchronizer to one clk cycle, as above
set done_sync [get_pins u_done_sync.sync_q1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync

# Bound the fail flags into their tck synchronizer to one clk cycle, as above.
# The TAP reads them only while the synchronized done is high.
set fail_sync [get_pins u_fail_sync.sync_q1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $fail_sync
set_false_path -hold -from [get_clocks clk] -to $fail_sync

# Bound the TAP reset synchronizer's clear of the start level to one clk
# cycle. The clear is released while the TAP is in Test-Logic-Reset, where the
# start level's next state is 0, so its removal against tck is not checked.
set start_clear [get_pins u_tap.mbist_start*/RESETN]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $start_clear
set_false_path -hold -from [get_clocks clk] -to $start_clear
