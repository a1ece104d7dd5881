Run r12: one make signoff from a clean checkout, with hold swaps, stray clock sinks and a wider slew margin
==========================================================================================================

Run r12 is the whole flow and sign-off in one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit e999cd4, with ``build`` linked to an empty folder. Three changes against run r11 went into it, each aimed at one of the classes that run r11's sign-off left open:

.. list-table::
   :header-rows: 1

   * - Class in run r11
     - Cause found
     - Change
   * - clocks: 62.3 ps clock pin slew at TT on 4 pins
     - the tree builder closed the leaf ``clknet_leaf_2_clk_regs`` with 12 registers at x = 8 to 14 um and 4 context read registers at x = 124 to 127 um, so its routed wire spans about 115 um; ``clknet_leaf_1_clk_regs`` spans as far
     - after the tree, a register more than 50 um from the median of its leaf's registers moves to the nearest other leaf of the same tree that drives fewer than 20 sinks (``flow/cts.tcl``)
   * - electrical: 7 pins over 0.32 ns
     - all seven are loads of one net of 28 loads (``net8737``, driven by ``place8738``), which read 255.7 ps at global route, just under the 20% margin's 256 ps, and 334 ps once routed (110 ps of wire delay)
     - slew is repaired at global route with a 30% margin (``repair_electrical 30``)
   * - slack: hold -19.7 ps at FF (112 endpoints), -5.6 ps at TT
     - scan shift paths with no cell between the flip-flops, and SRAM inputs whose clock arrives about 65 ps after their registers' once routed; new cells after routing need the router, which did not converge in run r11
     - the eco stage repairs hold by threshold swaps: each cell on a path under 3 ps of hold slack at FF goes one flavour slower if its outputs keep 30 ps of setup slack (``flow/eco.tcl``)

Trials on run r11's databases
-----------------------------

Each change was first run on the matching stage of run r11, at 4 threads.

The tree stage on run r11's placement moved 15 registers, 13 of them context read mask registers, to leaves 3 to 25 um from them. Setup and hold after the tree were the same as in run r11 (-49.7 and -45.6 ps before repair), and hold repair placed 6,051 buffers against 6,063.

Global route on run r11's tree with the 30% margin:

::

   [INFO RSZ-0034] Found 301 slew violations.
   [INFO RSZ-0038] Inserted 315 buffers in 169 nets.

The eco stage on run r11's routed database (``6_route.odb``):

::

   eco: hold round 1, 163 endpoints under 3 ps, 424 cells one flavour slower, setup -0.9 ps, hold -6.3 ps
   eco: hold round 2, 25 endpoints under 3 ps, 10 cells one flavour slower, setup -0.9 ps, hold -6.3 ps
   eco: 432 cells made slower for hold, 0 swapped back for setup, setup -0.9 ps, hold -6.3 ps

Its database was filled and streamed, and sign-off judged slack, clocks and electrical on it (``signoff run --only slack,clocks,electrical``, checkout e999cd4). Setup passes in every mode and corner. Hold passes at SS and TT and misses at FF:

::

   fail hold/func/FF: -0.00628 ns (at least 0), u_mbist.g_ram[8].bus_addr_q[5]$_DFF_P_/QN to u_cand_w0.u_macro/addr_in[5];
        12 of 20946 endpoints miss, by 0.02344 ns in all

against -19.7 ps on 112 endpoints at FF and -5.6 ps on 10 at TT without the swaps. The worst path has all three of its cells in RVT already (the register's clock to QN went from 32.8 to 39.7 ps, the path from 311.8 to 325.3 ps), and its SRAM's clock arrives at 285.5 ps against the register's 220.7 ps. The clock pin slew (62.3 ps) and the 7 slew pins are unchanged there, as expected, since their fixes act before routing.

Clock buffer swaps for hold (commit 07d3b9a), on run r11's database
-------------------------------------------------------------------

The misses left are skews between branches, so the eco stage then swaps clock buffers one at a time (see the plan, Repair after routing). A first version without the 5 ps setup guard took hold at FF to +1.1 ps with 37 swaps, but func setup at SS, one corner a session, to -0.6 ps. With the guard, 35 swaps; the eco database with both kinds of hold swaps was filled, streamed and judged by ``signoff run --only slack,clocks,electrical`` (checkout e999cd4):

.. list-table::
   :header-rows: 1

   * - Item
     - Run r11
     - With the data path swaps
     - With the clock buffer swaps as well
   * - setup, func/SS
     - +2.3 ps
     - +2.3 ps
     - +2.3 ps (``u_context.drain_select[23]`` into ``u_ctx_b1_lo`` wd_in[103])
   * - setup, mbist/SS
     - +8.3 ps
     - +8.3 ps
     - +8.3 ps
   * - hold, FF
     - -19.7 ps, 112 endpoints
     - -6.3 ps, 12
     - +1.1 ps (``u_verify.select_stamp[56]`` into ``[57]`` SI)
   * - hold, TT
     - -5.6 ps, 10
     - +5.3 ps
     - +4.1 ps
   * - hold, SS
     - +2.3 ps
     - +2.2 ps
     - +1.9 ps
   * - port skew, func/SS
     - 28.1 ps
     - 28.1 ps
     - 30.9 ps (limit 45.45 ps)

Slack then passed every item; it showed FAIL only because the pending row ``dre:slack`` covered nothing. The clock pin slew (62.3 ps) and the 7 slew pins stayed, since their fixes act before routing.
