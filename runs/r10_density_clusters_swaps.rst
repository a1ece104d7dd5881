Run r10: the head RTL routed, with a denser placement target, smaller clock clusters and a swap-only eco stage
==============================================================================================================

Run r10 takes the head RTL (commit 2d3b47e, the hit decoded behind the HASH register, 53,011 synthesized cells) through the whole flow. Synthesis, floorplan and grid were taken over from run r09, since none of their inputs changed. Four changes of the flow answer what runs r08 and r09 left open:

* placement at a target density of 0.60 instead of 0.55 (commit c61dddf);
* clock tree clusters of 16 sinks within 40 um instead of 30 within 80 um (commit 406584b);
* hold repaired after the tree with a margin of 10 ps instead of 5 ps, and setup repaired after routing by threshold swaps alone, which keep every routed wire (commit 2bb6bdd);
* port budget paths in the stage timing reports, and a worst-path excerpt of the sign-off run (commit 02d3202).

Placement, the clock trees, global routing and the eco stage ran at 8 threads, detailed routing at 11. The clock tree and hold repair ran from commit 2bb6bdd's flow/cts.tcl; the cluster trials below ran at 3 threads each, side by side.

Placement
---------

Run r09's global placement of this netlist diverged at an overflow of 0.29: in 30 iterations the wirelength rose from 0.63 to 0.79 m and the overflow from 0.26 to 0.29, and the placement ended at 0.825 m. The event queue's 32 entries were spread over the whole logic band: the queue's nets had 43,700 um of half-perimeter wire against 8,400 um in run r08, and its entries' clock nets spanned up to 360 um. Global routing then had 1,321,993 um of wire (39% more than run r08). Three trials of global placement alone, from run r09's grid database:

.. list-table::
   :header-rows: 1

   * - Target density, stop overflow
     - Wirelength at the stop
     - Event queue's nets
     - Diverged
   * - 0.55, 0.2 (run r09)
     - 0.825 m
     - 43,700 um (after buffering)
     - yes, at 0.29
   * - 0.55, 0.3
     - 0.622 m
     - not measured
     - stopped before it
   * - 0.60, 0.2
     - 0.573 m
     - 4,119 um
     - no
   * - 0.65, 0.2
     - 0.560 m
     - 3,925 um
     - no

0.60 is used rather than 0.65: in run r08 most of the router's first-iteration markers were pin access in the densest rows, and a higher target packs them closer. The placed design: 599,107 um legalized, 54,015 cells, and the flow's timing on placement estimates:

::

   4_place    func   setup WNS      9.8 ps TNS        0.0 ps   hold WNS      7.1 ps TNS       0.0 ps
   4_place    shift  setup WNS    751.7 ps TNS        0.0 ps   hold WNS     10.8 ps TNS       0.0 ps
   4_place    mbist  setup WNS      9.8 ps TNS        0.0 ps   hold WNS      7.1 ps TNS       0.0 ps

(run r09: -1.9 ps, run r08: -1.3 ps). The floorplan check passes on it (16 chains of 598 to 599 flops), and so does the early sign-off.

Clock tree
----------

Run r08's routed clock pins had up to 141.4 ps of slew at TT against the kit's 60 ps, all 1,032 of them behind cluster leaf buffers with 30 sinks. The placement estimate of the same database gave 65 pins over 60 ps, so a routed leaf slew is about 1.5 times its estimate. Three cluster settings were tried on this placement:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Clock pins over 40 ps at TT, estimate
     - Worst clock pin slew at TT, estimate
     - Register spread at SS, 1st to 99th percentile, estimate
     - Hold buffers (margin 5 ps)
   * - 20 sinks within 50 um
     - 127
     - 80.7 ps
     - 49.3 ps
     - 4,214
   * - 16 sinks within 40 um
     - 26
     - 76.8 ps
     - 44.9 ps
     - 4,236
   * - 12 sinks within 30 um
     - 7
     - 85.5 ps
     - 66.2 ps
     - 3,003

16 within 40 um keep both the slew and the spread low. The builder made 879 tree buffers (641 in run r08). The branch step moved every SRAM branch up the tree (11 by one level, one by two), gave one SRAM branch a delay buffer and delayed one gated branch by one buffer. Hold repair with a margin of 25 ps found 11,056 endpoints inside the margin and stopped after 64 buffers (RSZ-0064), so the margin is 10 ps: 6,210 endpoints and 6,063 hold buffers. The stage took 677 s and 2.9 GB.

Global route
------------

No overflow. M2 35.18%, M3 42.92%, M4 35.45%, M5 24.58%, M6 16.43%, M7 4.20%, 940,447 um of global wire (run r09: 1,321,993 um, run r08: 953,069 um), 61,519 cells. The flow's timing on global-route parasitics:

::

   6_1_global func   setup WNS     -0.5 ps TNS       -0.6 ps   hold WNS      9.4 ps TNS       0.0 ps
   6_1_global shift  setup WNS    749.1 ps TNS        0.0 ps   hold WNS      8.4 ps TNS       0.0 ps
   6_1_global mbist  setup WNS     -0.5 ps TNS       -0.6 ps   hold WNS      9.4 ps TNS       0.0 ps

against -75.0 ps and -18.8 ps for run r08 and -35.5 ps and -17.1 ps for run r09. The two failing endpoints are ``u_config.hash_positions[1]`` and ``[8]``, behind the HASH register.

Detailed route
--------------

::

   iteration 0   20,225 violations   (run r08: 19,085 at the end of its first pass, 25,859 after repair)
   iteration 1    4,388 violations   (run r08: 4,201)
   iteration 2    3,464 violations   (run r08: 3,160)
   iteration 3       76 violations   (run r08: 50)
   iterations 4 to 6   6, 6, 0 violations
   9,573 s (160 minutes) at 11 threads, 33.6 GB peak; 9,864 s with extraction and the stage's reports

The markers after the second iteration (4,777 in reports/6_3_route_drc.rpt-1.rpt) are again pin access in the densest rows: 2,356 M2 end-of-line keep-outs, 803 metal spacing, 571 end-of-line spacing and 408 shorts, 2,819 of them between x = 50 and 150 um. The six that stayed until the last iteration were a short between a signal and a gated context clock on M4 and M5, and three M3 spacings to VSS rails.

The flow's timing on the routed database's extraction:

::

   6_route    func   setup WNS   -108.4 ps TNS    -7509.5 ps   hold WNS    -23.1 ps TNS    -553.9 ps
   6_route    shift  setup WNS    750.3 ps TNS        0.0 ps   hold WNS    -23.1 ps TNS     -64.2 ps
   6_route    mbist  setup WNS    -71.3 ps TNS    -3472.2 ps   hold WNS    -22.7 ps TNS    -468.7 ps

Routing cost 108 ps of setup against global route. The worst path is the write-back drain select into the context SRAM's write data, where repair had left a chain of four BUFx5 and BUFx3 buffers, each with 25 to 30 loads, at 137 to 166 ps of slew:

::

   Startpoint: u_context.drain_select[8]$_SDFF_PN0_
   Endpoint: u_ctx_b0_lo.u_macro (wd_in[26])
     405.4  clock network delay (propagated)
      62.3  place8853/Y (BUFx5_ASAP7_75t_L), 25 loads, 59.7 fF
     171.0  place8851/Y (BUFx5_ASAP7_75t_L), 30 loads, 55.6 fF
     146.8  place8850/Y (BUFx5_ASAP7_75t_L), 28 loads, 47.7 fF
     108.2  place8849/Y (BUFx3_ASAP7_75t_L), 25 loads, 33.1 fF
     114.4  hold10948/Y (HB4xp67_ASAP7_75t_L), the SRAM's hold buffer
    -108.4  slack (VIOLATED)

The worst hold path runs from ``u_mbist.g_ram[8].bus_addr_q[5]`` into ``u_cand_w0.u_macro/addr_in[5]`` at FF (-23.1 ps), because that SRAM is clocked 68 ps after the register once routed. Its branch had been given a delay buffer by the branch step (383.4 to 428.4 ps at SS on estimates).

Eco stage
---------

The eco stage swapped threshold flavours on the routed database, on the route stage's parasitics:

::

   eco: round 1, 366 failing endpoints, 1952 cells swapped to SLVT, 91 kept for hold, setup -17.1 ps
   eco: round 2, 3 failing endpoints, 7 cells swapped to SLVT, 1 kept for hold, setup -0.9 ps
   eco: 1959 cells swapped to SLVT
   eco: 2 drivers of slew or capacitance misses swapped to SLVT
   eco: setup -0.9 ps, hold -23.1 ps, 7 slew or capacitance misses after the swaps

No net changed its pins, so no wire was touched. SLVT rose from 1.4% to 4.6% of the cells. A third round found no cell left to swap on the three failing paths. Hold (-23.1 ps) and the seven slew misses need new or larger cells, and so the router again, which this stage does not run.

Sign-off
--------

The eco database was filled and streamed (run r10's ``6_final``), and the whole sign-off run judged it from the checkout at commit db8ca8d, with ``--record``:

::

   SIGNOFF OPEN dre (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run r10
     - Run r08 (no eco stage)
   * - setup, SS
     - pass: +2.3 ps func (``u_context.drain_select[23]`` into ``u_ctx_b1_lo.u_macro/wd_in[103]``), +8.3 ps mbist, +750.3 ps shift
     - -125.0 ps func, -52.0 ps mbist
   * - setup, TT and FF
     - +129.0 ps and +188.9 ps
     - +84.4 ps at TT
   * - hold
     - -23.1 ps FF (121 endpoints), -11.3 ps TT (10), +3.6 ps SS, worst ``u_mbist.g_ram[8].bus_addr_q[5]`` into ``u_cand_w0.u_macro/addr_in[5]``
     - -48.2 ps FF (200 endpoints), -53.6 ps SS
   * - electrical
     - 7 pins over 0.32 ns at SS and FF, worst 0.334 ns at ``_83789_/A1``
     - 16 pins, worst 0.332 ns
   * - clocks
     - clock pin slew at TT 64.1 ps against 60 ps, 4 of 9,663 pins (``u_context.read_mask[15]``); skew 63.3 ps, port skew 28.1 ps, mean latency 384.5 ps at SS
     - 141.4 ps, 1,030 pins; skew 74.6 ps
   * - drc, routing, lvs, equiv, gatesim, crossings, rtl, bench, coverage, mutants
     - pass (coverage 100% of lines, 99.63% of branches; mutants 30 of 30 and 20 of 20)
     - pass, drc aside
   * - ir at the workload's power
     - 1.103% VDD, 1.131% VSS (estimate)
     - 1.076%, 1.122%
   * - power at TT
     - 61.42 mW, 38.24 mW in the SRAMs (estimate)
     - 59.35 mW
   * - goals
     - pass (hit rate 100%, latency 7 cycles, die 48,878 um2, SRAM power 38.24 mW)
     - pass

runs/r10_timing.rst lists the worst path of every group by mode, corner and check (written by scripts/timing_excerpt.py from this run's reports), including the clock crossings' maximum-delay paths. The port budget paths of SS and FF are in the flow's own ``6_final`` mode reports.

The static drop maps of this run, drawn by scripts/ir_map.py from sign-off's per-instance voltages, put the worst drop at the SRAM clock buffers in the channels at the north edge (``sram_clkbuf_6_b`` on VDD, ``sram_clkbuf_2_b`` on VSS), farthest from the pads:

.. image:: img/r10_ir_VDD.png
.. image:: img/r10_ir_VSS.png

At 1.25 times the workload's power the static drop scales to 1.38% on VDD and 1.41% on VSS, against 3% (estimate, linear in the current since the supplies are ideal at the pads).

Memory BIST and the TAP on the final netlist, from sign-off's gate-level runs of run r10 (``gatesim/final``):

::

   run.test=mbist,seed=8 (seed1):  [3918] mbist: passing run: admission held 2780 cycles, run ended 2845 cycles after the start
                                   BENCH PASS
   run.test=mbist_fault,seed=9,sram_fault=u_cand_w2 (seed1):
                                   [1280] mbist_fault: memory BIST run with a stuck bit; instruction changed to MBIST_STATUS during the run
                                   [4367] mbist_fault: faulty run: admission held 2780 cycles, run ended 2845 cycles after the start
                                   BENCH PASS
   run.test=tap,seed=7 (seed1):    BENCH PASS

The testbench checks the MBIST_STATUS fail flag of the faulty SRAM against its model, so a BENCH PASS of the fault run means the stuck bit was reported. The project's own scripts pass on the final database: four-state after reset on the RTL and on the netlist, scan shift through all 16 chains (598 to 599 flops, 0 errors) and SLVT at 4.56% of the standard cells. ``make views`` built and read back every view of the final database (runs/r10_bumps.txt is its bump map).

What is open
------------

Hold misses at FF and TT and the seven slew misses need new or larger cells after routing. The eco stage's buffered version stopped in its own detailed route with DRT-1231 on run r08 (first 20% of an iteration clean, then a kept pin without an access point), and a version that kept every net's guides stopped at once with the same error. The hold miss is an SRAM address input clocked 68 ps late after routing, so the next fix is in the SRAM branch step (no delay buffer where hold at the SRAM's pins is short) and a larger hold margin at the SRAM inputs only. The four clock pins over 60 ps sit on one leaf of the context read registers. A whole ``make signoff`` from a clean checkout was not run; this run went stage by stage in one build folder, taking synthesis, floorplan and grid from run r09. Stage times and peaks: placement 519 s (2.5 GB), clock tree 677 s (2.9 GB), global route 393 s (2.9 GB), detailed route 9,864 s (33.6 GB), eco 614 s (4.3 GB), fill and extraction 373 s (3.4 GB) before the stream, sign-off 25 minutes at 11 cores.
