Run r22: trunk repeater and port guard on run r21's global routes
=================================================================

Run r22 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 3c6037f in run r21's build folder. The content stamps kept synthesis, placement, the clock trees and global routing of run r21, and the run started at the new trunk stage. It repeats ``sram_clkbuf_5``'s 253 um trunk (the only one longer than 230 um) with ``sram_clkbuf_5_m``, legalized at (59.130, 65.880 um) below the macro row, and routes it globally again. Detailed routing, the eco stage with its port guard, fill, GDS and sign-off followed. The run took 1 h 37 min, from 16:36:32 to 18:13:43, and ended with **SIGNOFF FAIL dre: 27 passed; failed: electrical**. The own checks did not run.

A first form of the trunk stage, which put the repeater on run r21's routed database and routed the whole block again over the existing wires, stopped three minutes into detailed routing with DRT-1231 (``u_context.gen_entry[11].context_q[74]`` SE has no access point, on an untouched net) and was replaced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak
   * - trunk (one repeater, incremental global route)
     - 43 s
     - 2.1 GB
   * - detailed route (26,711, 4,861, 4,104, 168, 3, 2, 2, 0 violations)
     - 4,168 s
     - 33.8 GB
   * - eco
     - 291 s
     - 4.3 GB
   * - fill, GDS and the flow's timing by mode
     - about 8 min
     - 3.5 GB
   * - sign-off
     - 16 min
     -

Eco stage
---------

::

   eco: 353 port registers, mean register clock arrival 403.4 ps over 9729 registers, port spread 39.9 ps
   eco: clock buffer sram_clkbuf_5_b from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, hold 2.43 ps, 0 endpoints under 1 ps
   eco: clock buffer clkbuf_leaf_144_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold 2.43 ps, 0 endpoints under 1 ps
   eco: 7 clock buffers swapped for hold, setup 0.2 ps, hold 2.4 ps
   eco: 0 clock buffers swapped for setup, setup 0.2 ps, hold 2.4 ps, port spread 39.9 ps
   eco: setup 0.2 ps, hold 2.4 ps, 4 slew or capacitance misses after the swaps

The port guard held the port registers' spread at the 39.9 ps that the route left (in this session's terms, about 5 ps above sign-off's reading). The slew misses left are four loads of one net, ``net6075``.

Sign-off
--------

::

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst place6070/A 0.3261 ns (at most 0.32), _83049_/B 0.3253 ns (at most 0.32)
   SIGNOFF FAIL dre (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Run r21
     - Run r22
     - Limit
   * - port skew at SS
     - 61.7 ps (25 of 384 over)
     - 36.7 ps
     - 45.45 ps
   * - slew at ``sram_clkbuf_5_b/A``, SS
     - 341.0 ps
     - under the limit
     - 320 ps
   * - worst slew at SS
     - 341.0 ps (``sram_clkbuf_5_b/A``)
     - 326.1 ps (``place6070/A`` on ``net6075``)
     - 320 ps
   * - setup at SS, func and mbist
     - +5.8, +6.0 ps
     - +5.6, +5.8 ps
     - 0
   * - hold at FF, TT and SS
     - +1.25, +7.6, +14.0 ps
     - +2.4, +8.7, +10.4 ps
     - 0
   * - clock pin slew at TT
     - 49.3 ps
     - 47.9 ps
     - 60 ps
   * - power, static drop (estimates)
     - 61.55 mW, 1.139%
     - 61.56 mW, 1.139%
     -

Every other check passed, clocks among them.

Cause of the miss left
----------------------

``net6075`` runs from ``place6076`` (BUFx6f, SLVT already) at (163.4, 32.9 um) to 26 loads about 80 um west of it. Its four loads over the limit saw 326.1, 325.3, 324.6 and 323.4 ps at SS, and TT and FF passed. No threshold swap mends it: the driver is SLVT, and swapping the loads one flavour slower took the worst only to 323.4 ps in a trial session. A larger driver or a split net changes cells and wires, so the mend goes before detailed routing. On the trunk stage's global routes the net read 261.6 ps, over the 224 ps that the 30% margin of the global stage's repair allows. The incremental route that follows that repair lengthened it, and 12 nets were over the margin in all. Run r23 therefore routes globally afresh in the trunk stage and repairs slew and capacitance there with the same margin.

Run r23
-------

Run r23, at commit 766f16b in the same build folder, reran the trunk stage with that repair: 33 nets over the margin, 53 buffers in 32 nets, no overflow. Detailed routing was clean after seven iterations (27,458 violations after the first). Its sign-off gave **SIGNOFF FAIL dre: 27 passed; failed: slack**. Electrical and clocks passed, so the slew of ``net6075`` was mended, and port skew read 37.5 ps. Two misses remain::

   fail setup/func/SS: -0.001176 ns (at least 0), hit_data[1] to u_config.hash_bucket[5]$_DFFE_PN_/D; 2 of 20964 endpoints miss, by 0.002289 ns in all
   fail hold/func/FF: -0.002926 ns (at least 0), u_context.read_mask[16]$_DFF_P_/QN to u_context.read_base[192]$_DFF_P_/SI; 1 of 20948 endpoints miss, by 0.002926 ns in all

The same setup miss is in ``mbist``, and the hold miss in ``shift``. The setup path's data cells are all SLVT, and the eco stage leaves port paths out of its clock swaps. The hold path is a direct scan connection from an RVT register, so the data path has no swap left, and the eco stage's clock swaps stopped at -2.93 ps. A trial in the eco stage's session on run r23's eco database, not applied, took the hold endpoint to +3.7 ps with ``delaybuf_8_clk`` one flavour slower and ``clkbuf_leaf_13_u_context.read_clk`` one flavour faster. That also gained 9.3 ps on the setup path, but left ``u_ctx_b3_hi`` ``wd_in[109]`` at -0.33 ps of hold. These swaps, guarded like the eco stage's own and with sign-off's port skew checked again, are the next step.
