# Straubing-DRE sign-off configuration
include = "signoff/dre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dre/1_synth.v"
odb = "build/dre/6_final.odb"
gds = "build/dre/6_final.gds"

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

# Memory BIST fail flags, from the core clock into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.fail*"]
reason = "flags final before done rises and cleared one clk cycle after done falls, each through u_fail_sync; the TAP reads them only while the synchronized done is high"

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
reason = "IEEE 1149.1 test reset, asynchronous on both edges to the TAP; it is released while tck is stopped or tms is high, so the TAP stays in Test-Logic-Reset. Into clk it clears only the first stage of u_trst_sync, whose three clocked stages retime both edges"

# Retimed test logic reset, clearing the start level on tck
[[crossing]]
scheme = "other"
from = ["u_trst_sync.*"]
reason = "clears the start level asynchronously at the third or fourth clk edge after trst_n falls, after u_start_sync has sampled a start that the reset followed; it is released while the TAP is in Test-Logic-Reset, where the level's next state is 0"

# Peak workload window of the workload run, after the tables are configured
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
