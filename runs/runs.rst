Straubing-DRE runs
==================

Each run that decided something has a record beside this table. Slack is in ps at the slow corner for setup and the fast corner for hold, worst over the modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - synthesis
     -
     -
     -
     -
     -
     - 7,260 cells, 16,854 macros
   * - r02
     - placement
     - +8.1
     - 0
     - +6.0
     - not routed
     - not routed
     - 8,660 cells, 16,854 macros
   * - r03
     - detailed route killed for memory (44,871 violations at 10% of the first iteration)
     - -40.6
     - -1,106.8
     - +8.5 placed
     - 0
     - not routed
     - 8,369 cells placed, 16,854 macros
   * - r04
     - first detailed route iteration (39,621 violations); second iteration cut off by the end of the pass
     - -102.4 at global route
     - -1,222.3
     - -3.7
     - 0
     - 39,621 after the first iteration
     - 9,427 cells after the clock tree (59% utilization), 16,854 macros
   * - r05
     - detailed route with no violations after six iterations, fill, GDS and the whole sign-off run (before any timing ECO: sign-off setup -169.8 ps func/SS, -85.6 ps mbist/SS; hold -41.2 ps FF; IR 1.08%; 12 M9.W.5 markers; LVS pass)
     - -14.6 at global route (placement parasitics), -77.2 on global-route parasitics
     - -28.8
     - -0.2 (-45.0 on global-route parasitics)
     - 0
     - 0 by the router
     - 9,269 cells after routing (58% utilization), 16,854 macros
   * - r06
     - placement (trial of the per-SRAM memory BIST bus registers and an AND-OR reservation select, which was taken out again)
     - -11.8 after placement repair (placement parasitics, ideal clocks)
     - -27.6
     - +7.3
     - not routed
     - not routed
     - 7,369.4 cells at the floorplan, 16,854 macros
   * - r07
     - global route, no overflow (head RTL with the per-SRAM memory BIST bus registers and M9 fingers)
     - -87.2 at global route (placement parasitics)
     - -1,638.9
     - +4.8
     - 0
     - not routed
     - 53,107 cells synthesized, core 299.538 x 149.850 um
   * - r05e
     - eco stage on r05's routed database, detailed route with no violations, fill, GDS and the whole sign-off run (SIGNOFF OPEN: slack, electrical, drc)
     - -152.1 (sign-off, func/SS)
     - -5,031
     - -31.5 (sign-off, FF)
     - 0
     - 12 M9.W.5 markers (sign-off drc, 100 of 496 windows); 0 routing violations
     - 9,251 cells (58.8% utilization), 16,854 macros

   * - r08
     - detailed route with no violations (147 min at 11 threads, 34.0 GB), then fill, GDS and the whole sign-off run on the routed database; the eco stage ran beside it (head RTL of r07, fixed 2:1 outline, balanced clock branches, repair margins)
     - -75.0 at global route, -125.0 routed (flow's own timing on extracted parasitics, func/SS)
     - -9,160.7 routed
     - -48.2 routed (FF)
     - 0
     - 0 by the router (25,859 after the first iteration)
     - 26,117 um2 with macros after routing (58% utilization), 59,582 cells at global route
   * - r09
     - global route, no overflow (changed hit transfer cycle, commit 2d3b47e); a second placement that moved the port's registers west did not finish global routing
     - -35.5 at global route (func/SS)
     - -479.9
     - -17.1 (global-route parasitics)
     - 0
     - not routed
     - 53,011 cells synthesized (53.91% of the fixed core), 61,688 cells at global route
   * - r10
     - detailed route with no violations (160 min at 11 threads, 33.6 GB), eco by threshold swaps, fill, GDS and the whole sign-off run: SIGNOFF OPEN, setup passes, hold, clock pin slew and electrical open (head RTL 2d3b47e, placement density 0.60, clusters of 16 within 40 um)
     - -0.5 at global route, -108.4 routed, +2.3 at sign-off after the eco stage (func/SS)
     - -7,509.5 routed, 0 at sign-off
     - -23.1 at sign-off (FF, 121 endpoints)
     - 0
     - 0 by the router (20,225 after the first iteration)
     - 26,291 um2 with macros after the eco stage (59% utilization), 61,519 cells
   * - r11
     - run r10's routed database with three clock leaf drivers swapped to SLVT in the eco stage, fill, GDS and the whole sign-off run: SIGNOFF OPEN, setup passes, hold, clock pin slew and electrical open. A hold stage with 385 new cells on 721 nets did not converge in detailed routing (DRT-1231 twice, then about 930 violations) and is left out of the flow
     - +2.3 at sign-off (func/SS)
     - 0 at sign-off
     - -19.7 at sign-off (FF, 112 endpoints)
     - 0
     - 0 by the router; the hold stage's route stopped at 931
     - 26,291 um2 with macros (59% utilization), 61,519 cells
   * - r12
     - one ``make signoff`` from a clean clone of commit e999cd4 in 4 h 32 min (stray clock sinks moved, 30% slew margin at global route, eco hold swaps of data path cells): SIGNOFF FAIL only on the stale pending rows of clocks and electrical, whose items all pass; slack open on hold
     - +0.3 at sign-off (func/SS)
     - 0 at sign-off
     - -14.5 at sign-off (SS, ``scan_in[0]`` port path), -10.1 at FF (3 endpoints)
     - 0
     - 0 by the router after ten iterations (26,579 after the first), 187 min at 11 threads, 33.8 GB
     - 26,119 um2 with macros (58.6% utilization), 61,575 cells
   * - r13
     - run r12's routed database through the eco stage with clock buffer hold swaps (commit 07d3b9a), fill, GDS and the whole sign-off run with the stale rows removed (07d6dd7): SIGNOFF OPEN, 27 passed, only slack open
     - +0.3 at sign-off (func/SS)
     - 0 at sign-off
     - -14.4 at sign-off (SS, 1 endpoint, ``scan_in[0]`` port path), -9.7 at FF (2 endpoints)
     - 0
     - 0 by the router (run r12's route)
     - 26,119 um2 with macros (58.6% utilization), 61,575 cells
   * - r14
     - one ``make signoff`` from a clean clone of commit 3d51391 in 3 h 39 min (hold margins for the scan inputs and SRAM inputs at the tree stage, eco setup swaps to 5 ps): SIGNOFF FAIL, 27 passed, slack failed on one setup endpoint; hold passes everywhere
     - -0.3 at sign-off (func/SS, ``u_ctx_b0_lo`` wd_in[76], 1 endpoint)
     - -0.3 at sign-off
     - +1.1 at sign-off (FF), +3.6 at SS
     - 0
     - 0 by the router after nine iterations (27,347 after the first), 137 min at 11 threads, 34.6 GB
     - 26,329 um2 with macros (58.6% utilization), 61,820 cells
   * - r14e
     - ``make signoff`` at commit 3a934f0 on run r14's routed stages (eco stage with setup clock buffer swaps, fill, GDS, sign-off and own checks in 1 h 2 min): **SIGNOFF PASS**, 28 passed; own checks pass; views built and read back
     - +4.6 at sign-off (func/SS, ``hit_data[7]`` port path)
     - 0 at sign-off
     - +1.1 at sign-off (FF), +3.6 at SS, +4.6 at TT
     - 0
     - 0 by the router (run r14's route)
     - 26,329 um2 with macros (58.6% utilization), 61,820 cells
   * - r15
     - release 1.0: one ``make signoff`` from an empty build folder of commit 107c278 in 3 h 46 min: **SIGNOFF PASS**, 28 passed; own checks pass; views built and read back; the same netlist, parasitics and figures as run r14e
     - +4.6 at sign-off (func/SS, ``hit_data[7]`` port path)
     - 0 at sign-off
     - +1.1 at sign-off (FF), +3.6 at SS, +4.6 at TT
     - 0
     - 0 by the router after nine iterations (27,347 after the first), 137 min at 11 threads, 33.7 GB
     - 26,329 um2 with macros (58.6% utilization), 61,820 cells
   * - r16
     - release 1.1 ECO on run r15's final database: sources signed off (bench, coverage, mutants), gate change of 32 cells passed equiv; detailed route of the change not converged in five attempts (see the record)
     - +15.0 at placement for the new paths (flow session, estimates)
     -
     -
     - 0
     - 420 with the 57 changed nets; 567 after three iterations with 3,231 nets
     - 32 cells added
   * - r17
     - release 1.1 ECO routed among held wires: first route 123 nets without router violations, sign-off 25 passed, failed on 58 corner spacings against held wires (routing, drc), 121 nets routed again (goal 120) and no record row; the route then runs in rounds that show held nets to the router, and its sign-off gave SIGNOFF OPEN, 28 passed, open only the goal nets_rerouted at 123 (see the record)
     - +4.3 at sign-off of the first route, +4.2 of the rounds' route (func/SS)
     -
     - +1.7 at sign-off of both routes (FF)
     - 0
     - 0 by the router for routed nets; 58 corner spacings at sign-off on the first route, 0 on the rounds' route
     - 26,332 um2 with macros (59% utilization), 32 cells added

   * - r18
     - release 1.1 ECO with only the kept nets whose M1, V1 or M2 wires cross a new cell's pins routed again: 120 nets, clean in the third round of routing; SIGNOFF PASS dre_eco, 29 passed, and 30 with --release, with 120 of at most 120 nets routed again; own checks and views pass (see the record)
     - +4.2 at sign-off (func/SS; the flow's final report reads -27.1 on the same hit port path)
     - 0
     - +1.7 at sign-off (FF)
     - 0
     - 0 by the router for routed nets and 0 corner spacings counted
     - 32 cells added
   * - r19
     - one make signoff of both releases from an empty build folder, stopped in release 1.0's detailed route (sixth iteration), with the same violation counts as run r15 so far (see run r18's record)
     -
     -
     -
     - 0
     - 17 after the fifth iteration, as in run r15
     -
   * - r20
     - the memory BIST crossing tests on the unmended RTL: 4 of 14 bench runs fail (tap, mbist, mbist_fault and the all-ones mbist run), as the record lists
     -
     -
     -
     -
     -
     -
   * - r21
     - release 1.2 sources (cut-packet change and mended crossing), one ``make signoff`` from an empty build folder in 2 h 19 min: SIGNOFF FAIL, 26 passed; one SRAM clock trunk at 341 ps of slew and 25 input buffer registers 61.7 ps after the mean clock arrival (see the record)
     - +5.8 at sign-off (func/SS)
     - 0 at sign-off
     - +1.25 at sign-off (FF)
     - 0
     - 0 by the router after seven iterations (26,653 after the first), 87 min at 11 threads, 34.0 GB
     - 61,689 cells
   * - r22
     - run r21's global routes with the trunk repeater (``sram_clkbuf_5_m``) and the eco stage's port guard: SIGNOFF FAIL, 27 passed; port skew 36.7 ps, and four loads of ``net6075`` at up to 326.1 ps of slew at SS (see the record)
     - +5.6 at sign-off (func/SS)
     - 0 at sign-off
     - +2.4 at sign-off (FF)
     - 0
     - 0 by the router after eight iterations (26,711 after the first), 69 min, 33.8 GB
     - 61,690 cells
   * - r23
     - commit 766f16b on run r21's placement and tree: the trunk stage routes globally afresh and repairs slew with the 30% margin (33 nets, 53 buffers); SIGNOFF FAIL, 27 passed, on slack alone, with electrical and clocks passing (see run r22's record)
     - -1.2 at sign-off (func/SS, ``hit_data[1]`` into ``u_config.hash_bucket[5]``, every data cell SLVT)
     - -2.3 at sign-off (two endpoints)
     - -2.9 at sign-off (FF, scan path ``u_context.read_mask[16]`` into ``u_context.read_base[192]`` SI)
     - 0
     - 0 by the router after seven iterations (27,458 after the first)
     - 61,743 cells
   * - r24
     - release 1.2 from an empty build folder: ``make route`` at 8029c92, then ``make signoff SIGNOFF_FLAGS=--record`` at e7501af and again at c938e5b (comments only), whose eco stage reads the SDC after the parasitics, takes port paths into its setup clock swaps and ends with a last hold pass; SIGNOFF PASS, 28 passed, own checks and ``--release`` passing (see the record)
     - +4.8 at sign-off (func/SS, ``u_context.issue_slot[5]`` into ``u_context.read_base[194]``; hit port +13.2)
     - 0 at sign-off
     - +1.1 at sign-off (FF)
     - 0
     - 0 by the router after seven iterations (27,458 after the first), 71 min, 33.4 GB
     - 61,743 cells
   * - r25
     - the bench case for the slot merged last before a core reset or a memory BIST run, on a copy with ``merge_live`` faulted: 3 of 14 bench runs fail (reset and both mbist runs); all pass on commit b5e8c67
     -
     -
     -
     -
     -
     -
   * - r26
     - ``make signoff`` at commit b5e8c67 (release 1.2 with run r25's bench case) from an empty build folder: SIGNOFF PASS dre, 29 passed; gatesim of the new case passes on both netlists from four starts each
     - +4.8 at sign-off (func/SS, ``u_context.issue_slot[5]`` into ``u_context.read_base[194]``)
     - 0 at sign-off
     - +1.1 at sign-off (FF)
     - 0
     - 0 by the router after seven iterations (27,458 after the first), 101 min, 32.7 GB
     - 61,743 cells
