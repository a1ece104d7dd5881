# Straubing-DRE release 1.1 sign-off configuration
# The cut-packet ECO on release 1.0's routed database, with the patched
# sources that make writes into build/eco.
include = "signoff/dre.limits.toml"
design = "$source/design.json"
patience = 4

[vars]
source = "build/eco"
build = "build/dre_eco"
start = "build/dre/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.0's final database, with what the ECO must keep
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, from the plan's ECO section
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# Project model of the macro, with correct writes and fault injection for the memory BIST runs
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/dre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/dre.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/dre.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are added by the flow after floorplan and global placement"

# Memory BIST start level, from the TAP into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start*"]
reason = "a level held by the TAP while MBIST_RUN is the instruction, through u_start_sync"

# Memory BIST done level, from the core clock into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
reason = "a level that stays high until the next start, through u_done_sync"

# Memory BIST fail flags, copied by the TAP on the rising edge of the synchronized done
[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "the flags are final and held before done rises, and the TAP copies them only on the synchronized rising edge of done"

# Core reset, retimed by u_reset_sync in functional operation
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "cleared asynchronously in the first stage of u_reset_sync only; both edges reach the core through two clocked stages"

# Core reset in scan modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives the reset directly"

# Test logic reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous on both edges to the TAP; it is released while tck is stopped or tms is high, so the TAP stays in Test-Logic-Reset"

# Peak workload window of the workload run, after the tables are configured
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
