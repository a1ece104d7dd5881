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

The clean run (r12, commit e999cd4)
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, ``build`` linked to an empty folder, 8 threads for the flow and 11 for detailed routing. It ran in one go in 4 h 32 min of wall clock, peak 34.6 GB (the detailed router).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak
   * - synthesis
     - 15:14:39
     - 2.5 min
     -
   * - floorplan and grid
     - 15:16:44
     - 2 min
     -
   * - placement
     - 15:23:48
     - 423 s
     - 2.5 GB
   * - clock trees
     - 15:32:52
     - 542 s
     - 2.9 GB
   * - global route
     - 15:38:15
     - 336 s
     - 2.9 GB
   * - detailed route
     - 18:44:59
     - 11,258 s (187 min)
     - 33.8 GB
   * - eco
     - 18:52:35
     - 584 s
     - 4.3 GB
   * - fill, extraction, GDS and the stage's timing reports
     - 19:11:19
     - 18.7 min
     - 3.4 GB
   * - sign-off (8 cores)
     - 19:44:46
     - 33.5 min
     -

Detailed route: 26,579, 4,887, 3,702, 89, 38, 23, 19, 18, 18 and 0 violations over ten iterations (run r10: seven), 801,840 um of wire, 835,442 vias. The ninth iteration alone took 23 minutes.

What the three changes did:

* Clocks: 15 stray sinks moved (``cts: 15 stray sinks moved to a nearer leaf``). Clock pin slew at TT 49.0 ps, no pin over 60 ps (run r11: 62.3 ps, 4 pins). Port skew 24.9 ps, skew 55.1 ps, mean latency 381.6 ps at SS.
* Electrical: the global route repair inserted 301 buffers on 162 nets (``RSZ-0038``); no slew or capacitance miss is left in any mode or corner, worst 0.273 ns at TT (run r11: 7 pins, 0.334 ns).
* Slack: 230 cells made slower for hold in the eco stage (flow view: hold -9.6 ps at FF after them). Setup passes: +0.3 ps func/SS, +5.2 ps mbist/SS, +122.4 ps TT, +179.9 ps FF.

Sign-off:

::

   SIGNOFF FAIL dre (not signed off): 25 passed; failed: clocks, electrical; open: slack

Clocks and electrical failed only because their rows in ``signoff/pending``, written for run r11, now cover nothing (``nothing fails under the pending row dre:clocks: remove the row``); every measured item of both passes. The rows are removed for the later runs. Slack is open on hold:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold, every mode
     - Worst path
   * - SS
     - -14.5 ps, 1 endpoint
     - ``scan_in[0]`` into ``u_input.buffer_word[4]`` SI
   * - TT
     - -10.7 ps, 1 endpoint
     - the same
   * - FF
     - -10.1 ps, 3 endpoints
     - the same, and SRAM and scan shift paths

The ``scan_in[0]`` path is a port path: sign-off counts its 0 ps minimum input delay from the clock of a register near the mean arrival (``u_candidate.read_records[229]``, 355.5 ps at SS), and the chain's first register is clocked later. The flow's sessions did not show this path as short (on run r11's database sign-off read it +2.2 ps at SS), so neither hold step of the eco stage touched it. Because ``make signoff`` stops at the failed sign-off, the project's own checks did not run on this database. Drc, routing (0 violations), lvs, equiv, gatesim, crossings, rtl, bench, coverage (100% lines, 99.63% branches), mutants (100%, 100%), ir (1.12% VDD, 1.132% VSS at the workload's power, estimate), power (61.45 mW, 38.24 mW in the SRAMs, estimate) and the outline goal (48,878 um2) pass.

Run r13: the eco stage's clock buffer swaps on run r12's routed database (commit 07d6dd7)
-----------------------------------------------------------------------------------------

Run r13 takes run r12's build folder up to the route stage (copied, so that the stage stamps find every input of synthesis to detailed routing unchanged) into a clone of commit 07d3b9a, whose only flow change against e999cd4 is the eco stage. ``make finish`` there reran only the eco stage, fill and GDS (32 min, 4.4 GB). The clone was then brought to commit 07d6dd7, which removes the stale clocks and electrical rows from ``signoff/pending`` and changes no flow input, and ``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off and the project's own checks on the same database. This is not a run from a clean checkout.

::

   eco: 230 cells made slower for hold, 0 swapped back for setup, setup -1.4 ps, hold -9.6 ps
   eco: 13 clock buffers swapped for hold, setup 0.2 ps, hold -1.0 ps
   SIGNOFF OPEN dre (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - Run r13
     - Run r12
   * - setup
     - pass: +0.3 ps func/SS, +5.1 ps mbist/SS, +127.8 ps TT, +182.7 ps FF
     - +0.3 ps, +5.2 ps, +122.4 ps, +179.9 ps
   * - hold
     - -14.4 ps SS, -10.6 ps TT (1 endpoint, ``scan_in[0]`` into ``u_input.buffer_word[4]`` SI); -9.7 ps FF (2: the same, and ``u_mbist.g_ram[8].bus_addr_q[5]`` into ``u_cand_w0`` addr_in[5] at -1.0 ps)
     - -14.5 ps SS, -10.7 ps TT, -10.1 ps FF (3 endpoints)
   * - clocks
     - pass: clock pin slew 49.0 ps at TT, port skew 24.9 ps, skew 72.9 ps, mean latency 381.7 ps at SS
     - items pass (row stale): 49.0 ps, 24.9 ps, 55.1 ps
   * - electrical
     - pass: worst 0.273 ns
     - items pass (row stale)
   * - ir at the workload's power
     - 1.12% VDD, 1.337% VSS at ``clkdelay_1`` (estimate)
     - 1.12%, 1.132%
   * - power at TT
     - 61.46 mW, 38.24 mW in the SRAMs (estimate)
     - 61.45 mW
   * - drc, routing, lvs, equiv, gatesim, crossings, rtl, bench, coverage, mutants, goals
     - pass
     - pass

The project's own checks pass on run r13's final database: xcheck on the RTL and the netlist, scan shift of 16 chains of 598 to 599 flops with no error, and SLVT at 4.49% of the 61,575 standard cells (RVT 0.47%). The sign-off and own checks took 39.7 min.

The static drop maps of run r13, drawn by scripts/ir_map.py from sign-off's per-instance voltages at the workload's power (estimates): the worst drop is 7.84 mV (1.12%) on VDD at ``sram_clkbuf_6_b`` and 9.36 mV (1.337%) on VSS at ``clkdelay_1``, both in the SRAM clock branches by the north edge, farthest from the bumps. Scaled to 1.25 times that power they are 1.40% and 1.67%, against 3%.

.. image:: img/r13_ir_VDD.png
.. image:: img/r13_ir_VSS.png

The clock buffer swaps closed every flop-to-flop hold miss that the flow's session sees, and the SRAM address path to within 1.0 ps, where every cell of its data path and of its SRAM branch is at its slowest or fastest flavour. The port path from ``scan_in[0]`` is left: the flow's sessions time it against a different reference than sign-off, so they do not see it. Both need cells before routing: a hold margin on the scan input ports counted as sign-off counts them, and an earlier SRAM branch for ``u_cand_w0``.

What is next
------------

* The ``scan_in[0]`` port path: time the scan input ports in the flow against the same reference as sign-off, so that the tree stage's hold repair and the eco stage see the path, and give the chain's first register's input a delay cell before routing.
* The SRAM branch of ``u_cand_w0``: its clock arrives about 60 ps after the registers that drive its address once routed. Aim the branch a little earlier at the tree stage, or give its inputs a larger hold margin there.
* Then one ``make signoff`` from a clean checkout of the head, which takes about 4.5 hours.
