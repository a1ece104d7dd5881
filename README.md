# Straubing-DRE

Straubing-DRE is the rule dependency resolver of an application-identification processor, one of four in the chip, one per match-engine cluster. It takes one hit per cycle on a 64-bit valid/ready stream, records the hit in a 256-bit Bloom context of its flow (1,024 flows in eight SRAMs), reads the hit's candidate bucket from four more SRAMs, checks each candidate rule against the flow's history and sends the rules that fire on a 64-bit event stream. Configuration packets travel in-band on the hit stream. The block is a flat ASAP7 design at 1.1 GHz with about 50,000 standard cells and 12 `fakeram_256x128` macros, with full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![Routed layout of release 1.0 before fill: the macro row along the north edge, the logic band below it, the stream pins on the west and east edges and the test pins on the south edge (drawn from run r14e, whose layout run r15 repeats)](runs/img/r14e_eco.png)

**Release 1.0 is commit 107c278, signed off at the level `dre`.** Run r15, one `make signoff SIGNOFF_FLAGS=--record` of that commit from an empty build folder, took the RTL through synthesis, placement, the clock trees, global and detailed routing (no router violations), the eco stage, fill and GDS in one go, and gave **SIGNOFF PASS dre: 28 passed**. The project's own checks passed on its final database, and `signoff run signoff/dre.toml --release` on that database gave SIGNOFF PASS (29 passed, the record check comparing 19 figures). Its netlist, parasitics, views and sign-off figures are those of run r14e, the first database signed off, since the flow is deterministic at a fixed thread count and only documents and run records changed between the two commits. Release 1.0's one open item in `signoff/pending` is the project's own: a hit that cuts a configuration packet short transfers its last event word at edge 11 (`latency_cut_packet`). It stays buildable exactly as signed off.

**Release 1.1 signs off on its ECO database, and is not yet released.** It closes `latency_cut_packet` as an ECO on release 1.0's final database: a hit that cuts a packet short is decoded at once, and its cause 4 event rides the empty slot ahead of it. Its RTL and testbench are patches in `eco/`, and the patched sources pass sign-off's bench, coverage (100% of lines, 99.64% of branches) and mutants (30 of 30, 20 of 20); the patched `+test=config` asserts the cutting hit's words at edges 7 to 10 and fails on release 1.0's RTL (run r16). The gate change adds 32 cells and removes or moves none, and passes equiv against the synthesis of the patched copy. Its 57 changed nets, the 62 kept nets whose wires cross a new cell's pins and one scan enable net are routed again in a session from the DEF that holds every other wire as special wiring, in rounds that show the router the held nets that a violation names (runs r17 and r18). Run r18, `make signoff-eco` on run r15's final database at commit bc8314b (the head's ECO scripts differ only in the route seed, which adds run r18's own rounds, and in comments), gave **SIGNOFF PASS dre_eco: 29 passed**, with 120 nets routed again (the plan's target is at most 120), setup +4.2 ps at SS on the hit port path, hold +1.7 ps at FF, and the project's own checks passing; `signoff run signoff/dre_eco.toml --release` on that database gave SIGNOFF PASS (30 passed, the record check comparing 19 figures), and `make views` builds release 1.1's views from it and reads each back. Release 1.1 is not released yet because one `make signoff` of both releases from a clean checkout has not finished: run r19 was stopped in release 1.0's detailed route for lack of time (runs/r18_eco_pin_spans.rst). Figures that rest on the typical-only SRAM model, and every power and drop figure here, are estimates.

| Target | Specification | Release 1.0, run r15 (commit 107c278) | Release 1.1, run r18 (ECO on r15's database, commit bc8314b) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup WNS >= 0 | +4.6 ps in func and mbist (port path `hit_data[7]` into `u_config.hash_bucket[4]`); +117.1 ps at TT, +177.1 ps at FF (sign-off) | +4.2 ps on the same path; +117.8 ps at TT, +176.7 ps at FF (sign-off; the flow's own final report reads -27.1 ps on that path) |
| Hold at FF | WNS >= 0 | +1.1 ps (+4.6 ps at TT, +3.6 ps at SS), every mode | +1.7 ps (+6.7 ps at TT, +7.2 ps at SS), every mode |
| Throughput, peak workload | 100% | 100.00% (sign-off bench figure); seeds 94 and 98 of 160 measure 99.98% and 99.99%, bursts on one bank that fill the write-back buffer | 100.00% (sign-off bench figure on the patched sources) |
| Hit-to-event latency | 10 cycles at most | 7 in the workload, transfer to transfer; 7 to 10 when a bucket and its chained bucket all fire; 11 for a four-word hit that cuts a configuration packet short (open, `latency_cut_packet`) | 7 in the workload; 7 to 10 for every cut case, asserted by the patched `+test=config` (run r16) |
| SLVT share | 35% of instances at most | 5.54% of the final database's standard cells (scripts/vt_share.tcl) | 5.66% |
| Static IR drop at 1.25 x peak | 3% per rail at 1.25 x peak, so 2.4% at the workload's own power | 1.113% on VDD, 1.380% on VSS at the workload's power (1.39% and 1.73% scaled to 1.25 x; sign-off ir, bumps only, estimate) | 1.113% on VDD, 1.380% on VSS (estimate) |
| Power, peak workload at TT | every SRAM counted as active, at least 2.8 mW each (33.6 mW in all) | 61.52 mW in all, 38.24 mW in the SRAMs (sign-off power, estimate) | 61.53 mW, 38.24 mW in the SRAMs (estimate) |
| Clock pin slew at TT | 60 ps | 48.2 ps, no pin over; port skew 42.5 ps at SS against 45.45 ps | 48.2 ps; port skew 42.4 ps at SS |
| Utilization at the floorplan | 54% | 53.91% | the floorplan of release 1.0 |
| Outline | 2:1, long east-west; die 48,600 to 48,900 um2 | die 312.660 x 156.330 um (48,878 um2), core 304.020 x 147.690 um | the same (frozen outline, pins and pin order) |
| Size of the ECO (the plan's targets) | at most 40 cells added, none removed or moved, at most 120 nets routed again | | 32 cells added, 0 removed, 0 moved, 109 resized, 120 nets routed again (sign-off frozen and goals) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% of lines, 99.63% of branches | 100% of lines, 99.64% of branches |

Open items stand in `signoff/pending` with their figures. The memory BIST test reads MBIST_STATUS long after a core reset has aborted a run, which catches the mutant that held `u_mbist.run_active_q` at 1 in its reset branch.

One `make signoff` from a clean checkout takes 3 h 46 min of wall clock (run r15) at 8 threads and 11 for detailed routing, which alone takes 137 minutes and 33.7 GB, so two routing sessions do not fit on a 48 GB machine at once. Stage times and peaks are in runs/r15_release.rst. `make signoff` now also runs release 1.1's ECO after release 1.0's final stage, beside release 1.0's sign-off. Its stages took about 100 minutes in run r18 (change 7.5 min, three routing rounds of 21 to 22 min each, splice 7.5 min, eco and finishing stages about 35 min) and its sign-off 38 min; with one routing round, as the seed of eco/route_seed.txt should give, the whole run is expected to take about 5 h 20 min. It has not yet run in one go.

## Using the repository

You need these installed tools: OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make test` | Builds the testbench with Verilator and runs its thirteen runs on release 1.0's sources (the test command) |
| `make eco-test` | The same thirteen runs on release 1.1's sources, the copy that `eco/apply.sh` writes into `build/eco/` by applying `eco/rtl.patch` and `eco/tb.patch` |
| `make place` | Synthesis, floorplan, power grid, scan insertion and placement into `build/dre/` |
| `make ci` | What CI runs after `make test`: sign-off of both releases' sources and mutants beside the flow through placement, the early sign-off and the floorplan check |
| `make route` | The clock trees, global routing and detailed routing; `DRT_END_ITER=N` stops the router after N iterations for a first look at a dirty layout |
| `make eco` | Threshold swaps on the route stage's parasitics: the drivers of clock nets with slow clock pins and the cells of failing setup paths at SS to SLVT, the cells of short hold paths at FF one flavour slower, clock buffers on the branches of the hold misses left and of register and SRAM setup paths under 5 ps, and the drivers of slew and capacitance misses to SLVT. These swaps keep every routed wire, and the stage fails if one moved a pin |
| `make eco-finish` | Release 1.1 into `build/dre_eco/`: the gate change of `eco/cut_hit.tcl` on release 1.0's final database and legalization of the new cells (`eco/change.tcl`), the route of the changed nets in a session from the DEF that holds every other wire, in rounds (`eco/route.tcl`), the splice of their wires into the database (`eco/splice.tcl`), then the release's own eco, fill and GDS stages |
| `make signoff` | Release 1.0's whole flow to GDS, its sign-off (`signoff/dre.toml`) and the project's own checks, and beside release 1.0's sign-off release 1.1's ECO chain on its final database, the ECO's sign-off (`signoff/dre_eco.toml`) and the own checks on the ECO's database; `make signoff-release` and `make signoff-eco` run one of the two |
| `make views` | The hand-off views of release 1.1 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, bump map and scan chain list), each read back by script, or of release 1.0 with `RELEASE=1.0`; `make views-selftest` then shows that each read-back refuses a damaged view |

The block is flat, so there is no timing across levels to check. `signoff run signoff/dre.toml` is the sign-off; the project's own scripts (`scripts/xcheck.sh`, `scripts/scan_shift.sh`, `scripts/vt_share.tcl`, `scripts/check_floorplan.tcl`, `scripts/clock_skew.tcl` for the clock arrival spread by branch, `scripts/timing_excerpt.py`, which writes a sign-off run's worst paths by mode, corner and group into a run record, and `scripts/timing_compare.py`, which sets two sign-off runs' worst setup and hold paths by mode and corner side by side) cover what it does not measure. The hand-off SDC of each mode is written with every value resolved, so it needs no other file or command. `runs/signoff.csv` is written by `signoff run --record`: release 1.0's rows by run r15 (`make signoff SIGNOFF_FLAGS=--record`), release 1.1's (`dre_eco`) by run r18's sign-off, and sign-off's record check compares later runs with them. `scripts/ir_map.py` draws the IR maps of the run records from sign-off's per-instance voltages.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, hazards, floorplan, clocking and power grid, and the derivation of the main sizes
- `doc/interface.rst`: everything seen at the ports and in the TAP's registers
- `doc/design_review.rst`: the review findings with their fixes and covering runs
- `doc/integration.rst`: notes for the chip team that places the block
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
- `signoff/pending`: what is not met yet, with its figure
