# Straubing-DRE

Straubing-DRE is the rule dependency resolver of an application-identification processor, one of four in the chip, one per match-engine cluster. It takes one hit per cycle on a 64-bit valid/ready stream, records the hit in a 256-bit Bloom context of its flow (1,024 flows in eight SRAMs), reads the hit's candidate bucket from four more SRAMs, checks each candidate rule against the flow's history and sends the rules that fire on a 64-bit event stream. Configuration packets travel in-band on the hit stream. The block is a flat ASAP7 design at 1.1 GHz with about 50,000 standard cells and 12 `fakeram_256x128` macros, with full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![Routed layout of release 1.2 before fill: the macro row along the north edge, the logic band below it, the stream pins on the west and east edges and the test pins on the south edge (run r24)](runs/img/r24_eco.png)

**Release 1.2 is commit c938e5b, signed off at the level `dre`.** Run r24 built it in a fresh clone with an empty build folder and an empty HOME: `make route`, then `make signoff SIGNOFF_FLAGS=--record`, which gave **SIGNOFF PASS dre: 28 passed**, and the project's own checks passed on its final database. `signoff run signoff/dre.toml --release` on that database gave SIGNOFF PASS dre, 29 passed, and `make views` built and read back every view. The first make ran at commit 8029c92, whose inputs to every stage up to detailed routing are those of c938e5b, so the content stamps kept those stages and `make signoff` started at the eco stage. It ran at e7501af and again at c938e5b, which changes only comments of `flow/eco.tcl`: the eco stage wrote a byte-identical database, and sign-off gave the same verdict and figures. Release 1.2 carries two changes against release 1.0. A hit that cuts a configuration packet short is decoded at once, so every event word of every hit transfers by edge 10 without contention (`+test=config`). The crossing between the TAP and the memory BIST engine is mended: MBIST_STATUS reads a run's own result however `tck` ran during the run, and a TAP reset after MBIST_RUN has taken effect no longer cancels the run (design review DR22 and DR23, run r20). Commit b5e8c67 adds one bench case to `+test=reset` and `+test=mbist`: the first hits after a core reset or a memory BIST run go to the slot merged last before it, and must find its context zero (run r25 shows the case failing on a copy with the MERGE register's live flag faulted). Run r26 ran `make signoff` at that commit from an empty build folder: SIGNOFF PASS dre, 29 passed, with run r24's figures, and gate-level simulation of the new case passed on both netlists. `signoff/pending` is empty. Figures that rest on the typical-only SRAM model, and every power and drop figure here, are estimates.

**Release 1.0 is commit 107c278** (run r15, SIGNOFF PASS dre, 28 passed) and stays buildable at that commit as signed off. It has three open items: a hit that cuts a packet short and gives four event words transfers its last word at edge 11, one cycle over the bound (`latency_cut_packet`), MBIST_STATUS keeps a stale result when `tck` is stopped during a run (DR22), and a TAP reset less than one `clk` cycle after MBIST_RUN takes effect cancels the run while the status still reads the run before as passed (DR23).

**Release 1.1 was not released.** It closed `latency_cut_packet` as an ECO on release 1.0's final database (run r18, SIGNOFF PASS dre_eco, 29 passed, 32 cells added and 120 nets routed again), and it shares release 1.0's two memory BIST faults. Release 1.2 carries its change in the RTL and is laid out anew, so its scripts and patches (`eco/`, `signoff/dre_eco.toml`) stay in the tree outside the build and CI. They run at commit 5cccdd8, where `make signoff-eco` rebuilds it on release 1.0's final database.

| Target | Specification | Release 1.2, run r24 (commit c938e5b) | Release 1.0, run r15 (commit 107c278) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup WNS >= 0 | +4.8 ps in func and mbist (`u_context.issue_slot[5]` into `u_context.read_base[194]`; the hit port +13.2 ps); +126.4 ps at TT, +177.4 ps at FF (sign-off) | +4.6 ps in func and mbist (port path `hit_data[7]` into `u_config.hash_bucket[4]`); +117.1 ps at TT, +177.1 ps at FF (sign-off) |
| Hold at FF | WNS >= 0 | +1.1 ps (+4.0 ps at TT, +6.3 ps at SS), every mode | +1.1 ps (+4.6 ps at TT, +3.6 ps at SS), every mode |
| Throughput, peak workload | 100% | 100.00% (sign-off bench figure) | 100.00% (sign-off bench figure); seeds 94 and 98 of 160 measure 99.98% and 99.99%, bursts on one bank that fill the write-back buffer |
| Hit-to-event latency | 10 cycles at most | 7 in the workload, transfer to transfer; 7 to 10 for every cut case, asserted by `+test=config` | 7 in the workload; 11 for a four-word hit that cuts a configuration packet short (open, `latency_cut_packet`) |
| Memory BIST status and start | MBIST_STATUS gives the last run's result; IEEE 1149.1 lets `tck` stop; a TAP reset changes nothing in the core | met: `+test=mbist`, `+test=mbist_fault` and `+test=tap` (run r20 shows them failing on the unmended RTL) | open: DR22 and DR23 |
| SLVT share | 35% of instances at most | 4.97% of the final database's standard cells (scripts/vt_share.tcl) | 5.54% of the final database's standard cells (scripts/vt_share.tcl) |
| Static IR drop at 1.25 x peak | 3% per rail at 1.25 x peak, so 2.4% at the workload's own power | 1.090% on VDD, 1.133% on VSS at the workload's power (1.36% and 1.42% scaled to 1.25 x; sign-off ir, bumps only, estimate) | 1.113% on VDD, 1.380% on VSS at the workload's power (1.39% and 1.73% scaled to 1.25 x; sign-off ir, bumps only, estimate) |
| Power, peak workload at TT | every SRAM counted as active, at least 2.8 mW each (33.6 mW in all) | 61.56 mW in all, 38.33 mW in the SRAMs (sign-off power, estimate) | 61.52 mW in all, 38.24 mW in the SRAMs (sign-off power, estimate) |
| Clock pin slew at TT | 60 ps | 55.1 ps, no pin over; port skew 38.8 ps at SS against 45.45 ps | 48.2 ps, no pin over; port skew 42.5 ps at SS against 45.45 ps |
| Utilization at the floorplan | 54% | 53.92% | 53.91% |
| Outline | 2:1, long east-west; die 48,600 to 48,900 um2 | die 312.660 x 156.330 um (48,878 um2), core 304.020 x 147.690 um | the same |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% of lines, 99.29% of branches | 100% of lines, 99.63% of branches |

The flow is pinned to 8 threads, and 11 for detailed routing, which takes about 70 to 90 minutes and 34 GB, so two routing sessions do not fit on a 48 GB machine at once. Run r24 took 2 h 4 min from an empty build folder to its sign-off and own checks, 71 min of it in detailed routing. Stage times and peaks are in the run records.

The clock tree misses the plan's spread target of 40 ps from the 1st to the 99th percentile at SS: run r24's final database reads 50.1 ps at SS and 40.0 ps at FF (scripts/clock_skew.tcl; release 1.0: 70.1 ps). The plan's clocking section gives what limits it. Sign-off's own clock checks (clock pin slew, port skew) pass.

## Using the repository

You need these installed tools: OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | Builds the testbench with Verilator and runs its fourteen runs, the last from every register at one (the test command) |
| `make place` | Synthesis, floorplan, power grid, scan insertion and placement into `build/dre/` |
| `make ci` | What CI runs after `make test`: sign-off of the sources and mutants beside the flow through placement, the early sign-off and the floorplan check |
| `make route` | The clock trees, global routing and detailed routing; `DRT_END_ITER=N` stops the router after N iterations for a first look at a dirty layout |
| `make eco` | Threshold swaps on the route stage's parasitics: the drivers of clock nets with slow clock pins and the cells of failing setup paths at SS to SLVT, the cells of short hold paths at FF one flavour slower, clock buffers on the branches of the hold misses left and of setup paths under 5 ps (a port path's register branch only), a last pass on the hold misses still left, and the drivers of slew and capacitance misses to SLVT. The stage reads its constraints after the parasitics, so that the port budgets count from the same reference register as sign-off's. These swaps keep every routed wire, and the stage fails if one moved a pin |
| `make signoff` | The whole flow to GDS, its sign-off (`signoff/dre.toml`) and the project's own checks on the final database |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, bump map and scan chain list), each read back by script; `make views-selftest` then shows that each read-back refuses a damaged view |

The block is flat, so there is no timing across levels to check. `signoff run signoff/dre.toml` is the sign-off; the project's own scripts (`scripts/xcheck.sh`, `scripts/scan_shift.sh`, `scripts/vt_share.tcl`, `scripts/check_floorplan.tcl`, `scripts/clock_skew.tcl` for the clock arrival spread by branch, `scripts/timing_excerpt.py`, which writes a sign-off run's worst paths by mode, corner and group into a run record, and `scripts/timing_compare.py`, which sets two sign-off runs' worst setup and hold paths by mode and corner side by side) cover what it does not measure. The hand-off SDC of each mode is written with every value resolved, so it needs no other file or command. `runs/signoff.csv` is written by `signoff run --record`: the `dre` rows by run r24 (`make signoff SIGNOFF_FLAGS=--record`), and the `dre_eco` rows by run r18's sign-off of release 1.1. Sign-off's record check compares later runs with them. `scripts/ir_map.py` draws the IR maps of the run records from sign-off's per-instance voltages.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, hazards, floorplan, clocking and power grid, and the derivation of the main sizes
- `doc/interface.rst`: everything seen at the ports and in the TAP's registers
- `doc/design_review.rst`: the review findings with their fixes and covering runs
- `doc/integration.rst`: notes for the chip team that places the block
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
