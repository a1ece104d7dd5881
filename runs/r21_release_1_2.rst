Run r21: release 1.2 from an empty build folder
===============================================

Run r21 is one ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, at 8 threads for the flow and 11 for detailed routing. Its flow inputs are those of commit 95cc6ac: the sources carry the cut-packet change and the mended memory BIST crossing, and the flow, constraints and floorplan are release 1.0's but for the constraints of the new crossings and the scan exclusion of the two new synchronizers. Its sign-off read the sources of commit 51fdac4, which adds a bench case only. The run went through in one go in 2 h 19 min of wall clock, from 13:27:25 to 15:46:07, and ended with **SIGNOFF FAIL dre: 26 passed; failed: clocks, electrical**. Because the verdict was FAIL, the own checks did not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak
   * - synthesis (53,019 cells, 52,651 as sign-off counts them)
     - 1.3 min
     -
   * - floorplan and grid (53.92% utilization, 55.48% with scan flops)
     - 2.5 min
     -
   * - placement
     - 291 s
     - 2.6 GB
   * - clock trees (mean arrival of 9,588 registers 407.1 ps at SS before routing)
     - 398 s
     - 2.9 GB
   * - global route (no overflow, 944,201 um) and slew repair
     - 228 s
     - 2.9 GB
   * - detailed route (26,653, 4,934, 4,084, 112, 3, 3, 0 violations)
     - 5,220 s
     - 34.0 GB
   * - eco (threshold and clock buffer swaps)
     - 369 s
     - 4.3 GB
   * - fill, GDS and the flow's timing by mode
     - 8 min
     - 3.4 GB
   * - sign-off
     - 19 min
     -

Detailed routing converged in seven iterations against run r15's nine.

Eco stage
---------

::

   eco: round 1, 386 failing endpoints, 2008 cells swapped to SLVT, 179 kept for hold, setup -17.4 ps
   eco: round 2, 2 failing endpoints, 7 cells swapped to SLVT, 0 kept for hold, setup 0.0 ps
   eco: hold round 1, 91 endpoints under 3 ps, 192 cells one flavour slower, setup 0.0 ps, hold -9.6 ps
   eco: clock buffer clkbuf_leaf_138_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold -4.16 ps, 2 endpoints under 1 ps
   eco: clock buffer sram_clkbuf_5_a from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, hold 1.25 ps, 0 endpoints under 1 ps
   eco: clock buffer clkbuf_leaf_145_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold 1.25 ps, 0 endpoints under 1 ps
   eco: clock buffer clkbuf_4_4__f_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold 1.25 ps, 0 endpoints under 1 ps
   eco: clock buffer clkbuf_3_2_0_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold 1.25 ps, 0 endpoints under 1 ps
   eco: 11 clock buffers swapped for hold, setup 0.0 ps, hold 1.2 ps
   eco: setup 0.0 ps, hold 1.2 ps, 1 slew or capacitance misses after the swaps

Sign-off
--------

::

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 1 pins over; worst sram_clkbuf_5_b/A 0.341 ns (at most 0.32)
   FAIL  clocks       20 of 24 items passed
           fail port_skew/func/SS/clk: 0.061703 ns (at most 0.04545), u_input.buffer_word[65]$_DFFE_PP_/CLK at 0.4411, mean 0.3794; 25 of 384 port registers over
           fail port_skew/func/TT/clk: 0.047936 ns (at most 0.04545), u_input.buffer_word[65]$_DFFE_PP_/CLK at 0.3366, mean 0.2887; 25 of 384 port registers over
   SIGNOFF FAIL dre (not signed off): 26 passed; failed: clocks, electrical

The slew miss is the same pin in every mode and corner (0.341, 0.336 and 0.334 ns at SS, TT and FF), and the port skew misses are the same in ``mbist``. Every other check passed: setup +5.8 ps at SS in ``func`` and +6.0 ps in ``mbist``, hold +1.25 ps at FF, routing and drc with no violation, lvs, equiv, gatesim, crossings (11 items, with the new ``u_fail_sync`` and ``u_trst_sync`` entries), bench, coverage (100% of lines, 99.29% of branches), mutants (30 of 30, 20 of 20), power 61.55 mW and static drop 1.139% (estimates). The rtl check rests 6 of its 30,773 compare points on 20,000 random cycles (``u_config.hash_bucket[5]``, ``[7]``, ``u_config.hash_positions[5]`` and three more), where release 1.0 left 3.

Causes
------

The slew miss is on the trunk of ``u_ctx_b2_lo``'s clock. The tree stage moved that SRAM's first buffer, ``sram_clkbuf_5_a``, two levels up the tree, to a node at the south edge of the core (123.9, 4.3 um), so its trunk to ``sram_clkbuf_5_b`` at the macro's clock pin (17.9, 151.2 um) is 253 um long. The eco stage's swap of the first buffer to SLVT left 341 ps at the far end. The other eleven trunks read 72 to 136 ps at SS.

The 25 late port registers are all ``u_input.buffer_word`` bits under ``clkbuf_leaf_145_clk_regs`` and ``clkbuf_leaf_7_clk_regs``, both below ``clkbuf_4_4__f_clk_regs`` and ``clkbuf_3_2_0_clk_regs``. The eco stage's hold loop slowed ``clkbuf_leaf_145``, ``clkbuf_4_4__f`` and ``clkbuf_3_2_0`` from LVT to RVT after the swap of ``sram_clkbuf_5_a`` had already taken every endpoint over 1 ps: the loop tried each pair of its round's list and kept any swap that gained on the pair's own endpoint. The three swaps did not move the worst hold slack (1.25 ps before and after), and put the input buffer's registers 61.7 ps after the mean register arrival at SS.

Run r22 mends both from run r21's globally routed database: a repeater halfway along every trunk longer than 230 um (flow/trunk.tcl, a stage between global and detailed routing), and in the eco stage's clock buffer swaps a guard on the port registers' arrival and a skip of endpoints already over 1 ps. A first form of the trunk stage, on the routed database, stopped three minutes into its detailed route with DRT-1231 on an untouched scan enable pin (``u_context.gen_entry[11].context_q[74]`` SE) and was dropped.
