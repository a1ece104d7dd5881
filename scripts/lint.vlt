`verilator_config

// Kit cell models
lint_off -file "*/asap7sc7p5t_*"

// Start synchronizer reset
// u_start_sync clears asynchronously from rst_n_sync, which comes from the
// reset synchronizer's last register, and its recovery and removal are timed.
// Every other core register resets synchronously from the same net.
lint_off -rule SYNCASYNCNET -file "*rtl/dre.sv" -match "*rst_n_sync*"
