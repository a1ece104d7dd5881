# Straubing-DRE

Straubing-DRE is the rule dependency resolver of an application-identification processor, one of four in the chip, one per match-engine cluster. It takes one hit per cycle on a 64-bit valid/ready stream, records the hit in a 256-bit Bloom context of its flow (1,024 flows in eight SRAMs), reads the hit's candidate bucket from four more SRAMs, checks each candidate rule against the flow's history and sends the rules that fire on a 64-bit event stream. Configuration packets travel in-band on the hit stream. The block is a flat ASAP7 design at 1.1 GHz with about 50,000 standard cells and 12 `fakeram_256x128` macros, with full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![Globally routed design](runs/img/r04_global.png)

The block is **not signed off**. The RTL is frozen at commit 197a641 with four candidate ways, after the fixes that a second review of the plan and the clock tree's timing report asked for. Run r04 took it through placement, the clock trees and global routing with no overflow, and into detailed routing. Detailed routing finished its first iteration with 39,621 violations, two thirds of them on M2 in the cell rows, and the pass ended during the second, so no GDS exists and the whole sign-off run has not been made. The figures below come from the flow's own reports, the testbench and the sign-off checks of the sources. Figures that rest on the typical-only SRAM model, and every power and drop figure here, are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup WNS >= 0 | -102.4 ps in func after the clock tree, on the admission path from the hit port to the input buffer's ready and count registers (placement parasitics) | r04, f941af9 |
| Hold at FF | WNS >= 0 | -3.7 ps after the clock tree, placement parasitics | r04, f941af9 |
| Throughput, peak workload | 100% | 100.00% (sign-off bench figure) | `+test=workload`, 0514096 |
| Hit-to-event latency | 10 cycles at most | 7 in the workload, transfer to transfer; 7 to 10 when a bucket and its chained bucket all fire | `+test=workload`, `+test=chain`, 0514096 |
| SLVT share | 35% of instances at most | 2.2% after the clock tree and at global route (flow report) | r04, f941af9 |
| Static IR drop at 1.25 x peak | 3% per rail | not yet measured by sign-off; 2.96% on VSS and 2.05% on VDD from the project's own drop script at an estimated power | r03, 4cb8a2e |
| Utilization at the floorplan | 54% | 53.97% | r04, f941af9 |
| Outline | 2:1, long east-west | core 298.944 x 149.580 um, die 307.584 x 158.220 um | r04, f941af9 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off mutants, 0514096 |
| Coverage | 90% of lines and branches | 100% of lines, 99.62% of branches | sign-off coverage, 0514096 |

Open items stand in `signoff/pending` with their figures. One mutant in the memory BIST control (`u_mbist.run_active_q` held at 1 in its reset branch) survives the bench and has no test yet.

Detailed routing of this design needs about 30 GB of memory at 8 threads in its first iteration (run r04), so two routing sessions do not fit on a 48 GB machine at once.

## Using the repository

You need these installed tools: OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | Builds the testbench with Verilator and runs its thirteen runs (the test command) |
| `make place` | Synthesis, floorplan, power grid, scan insertion and placement into `build/dre/` |
| `make ci` | What CI runs after `make test`: sign-off of the sources and mutants, the flow through placement, the early sign-off and the floorplan check |
| `make route` | The clock trees, global routing and detailed routing; `DRT_END_ITER=N` stops the router after N iterations for a first look at a dirty layout |
| `make signoff` | The whole flow to GDS, the whole sign-off run and the project's own checks |
| `make views` | The hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC by mode |

The block is flat, so there is no timing across levels to check. `signoff run signoff/dre.toml` is the sign-off; the project's own scripts (`scripts/xcheck.sh`, `scripts/scan_shift.sh`, `scripts/vt_share.tcl`, `scripts/check_floorplan.tcl`) cover what it does not measure. The hand-off SDC sources `/opt/signoff/sdc.tcl` for its port budgets, so the integrator needs the same command.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, hazards, floorplan, clocking and power grid, and the derivation of the main sizes
- `doc/interface.rst`: everything seen at the ports and in the TAP's registers
- `doc/design_review.rst`: the review findings with their fixes and covering runs
- `doc/integration.rst`: notes for the chip team that places the block
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
