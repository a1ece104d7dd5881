# Functional mode

create_clock -name clk -period 909 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# Hold scan off, as in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Leave the memory BIST select free. It switches in normal operation, for the
# sweep after each core reset and for a BIST run, and the SRAMs sample it at
# the next edge with the first access on the new side, so both edges are timed.
