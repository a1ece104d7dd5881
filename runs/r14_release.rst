Runs r14 and r14e: hold margins before routing, and setup clock buffer swaps to SIGNOFF PASS
===========================================================================================

Run r14 is the whole flow and sign-off in one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 3d51391, with ``build`` linked to an empty folder. Its changes against run r12 (commit e999cd4) and run r13 (the eco stage's clock buffer hold swaps, commit 07d3b9a) aim at the two hold misses that run r13's sign-off left:

.. list-table::
   :header-rows: 1

   * - Miss in run r13
     - Cause found
     - Change
   * - hold -14.4 ps at SS, -10.6 ps at TT, -9.7 ps at FF: ``scan_in[0]`` into ``u_input.buffer_word[4]`` SI
     - after the tree the flow read +31.2 ps at SS on this path. Its session with both corners counts the port from a register clock about 20 ps later than sign-off's one-corner session (375.0 against 355.5 ps at SS), and the placement estimate gave the port's buffer and wire 86.6 ps against 62.8 ps routed. No eco step saw the path
     - the tree stage's hold repair gives the ``scan_in`` ports a minimum input delay of -50 ps in place of 0, in its own session only (``flow/cts.tcl``)
   * - hold -1.0 ps at FF: ``u_mbist.g_ram[8].bus_addr_q[5]`` into ``u_cand_w0`` ``addr_in[5]``
     - the last net, 23 fF into the SRAM pin, read 55.5 ps after the tree and 36.0 ps routed; both clocks matched within 1 ps. Over the 1,656 SRAM input pins, the hold slack at FF from the tree to sign-off moved by +4.9 ps on average, and 5% of the pins lost more than 21 ps
     - the tree stage's hold repair takes an 18 ps hold uncertainty on the SRAM clock pins in place of 8, again in its own session only
   * - setup +0.3 ps at SS in func and mbist
     - the eco stage's setup swaps stop at 0 ps in its own session, which read -1.4 ps where sign-off read +0.3 ps
     - the eco stage swaps the cells of paths under 5 ps (``flow/eco.tcl``)

Trial on run r13's routed database (r13e)
-----------------------------------------

The eco change alone was run on run r13's routed database (``6_route.odb`` and its extraction), at 4 threads, then fill and GDS, and ``signoff run --only timing`` at commit 3d51391. The tree stage's margins act before routing, so this trial cannot show them.

::

   eco: round 1, 374 failing endpoints, 2085 cells swapped to SLVT, 48 kept for hold, setup -24.6 ps
   eco: round 2, 12 failing endpoints, 33 cells swapped to SLVT, 1 kept for hold, setup -4.3 ps
   eco: round 3, 5 failing endpoints, 5 cells swapped to SLVT, 0 kept for hold, setup -1.4 ps
   eco: 13 clock buffers swapped for hold, setup 2.4 ps, hold -1.0 ps

Against run r13's eco stage (1,935 swaps, ending at +0.2 ps setup in its session), 2,123 cells went to SLVT. Sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r13
     - Trial r13e
   * - setup, func/SS and mbist/SS
     - +0.3 ps, +5.1 ps
     - +5.1 ps (``u_context.read_slot[1]`` into ``u_context.merge_context[140]``), +5.1 ps
   * - setup, TT and FF
     - +127.8 ps, +182.7 ps
     - +127.8 ps, +182.7 ps
   * - hold, SS, TT, FF
     - -14.4, -10.6, -9.7 ps (2 endpoints)
     - -14.4, -10.6, -9.7 ps (2 endpoints: ``scan_in[0]``, and ``addr_in[5]`` at -1.0 ps)
   * - clocks, electrical, exceptions
     - pass
     - pass

The setup target gained 4.8 ps at SS, and the hold misses stayed where they were, as expected.

After the tree in run r14, the flow's own session (both corners, placement estimates) reads the ``scan_in`` ports at +131.6 ps to +242.3 ps of hold at SS and +72.6 to +124.4 ps at FF (r13: +24.5 ps at FF at the least), and the SRAM input pins at +19.8 ps at the least (r13: +9.8 ps, 195 pins under 15 ps, now none). The tree stage's hold repair placed 5,201 buffers (r12: 6,051).

The clean run (r14, commit 3d51391)
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, ``build`` linked to an empty folder and an empty home folder, 8 threads for the flow and 11 for detailed routing. It ran in one go in 3 h 39 min of wall clock (run r12: 4 h 32 min), peak 35.4 GB (the detailed router).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak
   * - synthesis
     - 21:07:04
     - 2.2 min
     -
   * - floorplan and grid
     - 21:08:54
     - 1.8 min
     -
   * - placement
     - 21:15:26
     - 390 s
     - 2.5 GB
   * - clock trees (5,201 hold buffers; run r12: 6,051)
     - 21:24:16
     - 529 s
     - 2.9 GB
   * - global route (941,431 um, no overflow; 300 slew misses repaired with 313 buffers)
     - 21:29:54
     - 347 s
     - 2.9 GB
   * - detailed route (27,347, 4,880, 4,032, 91, 17, 13, 13, 2, 0 violations)
     - 23:49:30
     - 8,428 s (run r12: 11,258 s)
     - 34.6 GB
   * - eco
     - 00:02:44
     - 873 s
     - 4.3 GB
   * - fill, GDS and the flow's timing by mode
     - 00:17:31
     - 14.8 min
     - 3.4 GB
   * - sign-off
     - 00:43:52
     - 26.3 min
     -

The eco stage:

::

   eco: round 1, 437 failing endpoints, 2569 cells swapped to SLVT, 49 kept for hold, setup -18.2 ps
   eco: round 2, 26 failing endpoints, 17 cells swapped to SLVT, 1 kept for hold, setup -17.3 ps
   eco: 265 cells made slower for hold, 0 swapped back for setup, setup -17.3 ps, hold -13.4 ps
   eco: 43 clock buffers swapped for hold, setup -17.3 ps, hold 1.1 ps
   eco: setup -17.3 ps, hold 1.1 ps, 0 slew or capacitance misses after the swaps

The session's -17.3 ps is on the hit port paths into ``u_config.hash_bucket`` and ``hash_positions``, which it counts from another clock reference than sign-off; sign-off passes them (+117.4 ps at TT, and none among the SS misses).

Sign-off: **SIGNOFF FAIL**, 27 checks passed, failed: slack, on one item:

::

   fail setup/func/SS: -0.000322 ns (at least 0), u_context.drain_select[10]$_SDFF_PN0_/QN to u_ctx_b0_lo.u_macro/wd_in[76];
        1 of 20949 endpoints miss, by 0.000322 ns in all

Hold passes in every mode and corner, for the first time in a whole sign-off run: +3.6 ps at SS, +4.6 ps at TT and +1.1 ps at FF (run r13: -14.4, -10.6 and -9.7 ps). The ``scan_in`` port paths and the SRAM input pins are no longer among the worst. Because the pending file of this commit carried no slack row, the verdict is FAIL rather than OPEN, and ``make signoff`` stopped before the project's own checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r14
     - Limit
   * - setup, func/SS, mbist/SS
     - -0.3 ps (1 endpoint), +4.3 ps
     - 0
   * - setup, TT, FF
     - +117.4 ps, +177.1 ps
     - 0
   * - hold, SS, TT, FF (every mode)
     - +3.6 ps, +4.6 ps, +1.1 ps
     - 0
   * - clock pin slew at TT
     - 48.2 ps, no pin over
     - 60 ps
   * - port skew at SS, TT, FF
     - 42.5 ps, 26.9 ps, 23.9 ps
     - 45.45 ps
   * - slew and capacitance
     - no pin over; worst 0.310 ns, 10.64 fF
     - 0.32 ns, 23.04 fF
   * - static drop at the workload's power (estimate)
     - 1.113% VDD, 1.380% VSS
     - 2.4%
   * - power at TT, workload (estimate)
     - 61.51 mW
     -
   * - routing, drc, lvs, equiv, gatesim, crossings
     - pass (0 router violations, 258 rules)
     -
   * - coverage, mutants
     - 100% lines, 99.63% branches; 30 of 30, 20 of 20
     - 90%, 85% and 70%
   * - die
     - 48,878 um2
     - 48,600 to 48,900 um2

The missing path starts at ``u_context.drain_select[10]`` (SLVT), fans out through four SLVT buffers of 15 to 29 loads, and reaches ``wd_in[76]`` through an SLVT hold buffer (``hold12111``, HB4xp67, 128.6 ps) that the tree stage placed. Every data cell is SLVT already, so no threshold swap is left on it. The SRAM's clock arrives at 366.8 ps through ``sram_clkbuf_5_a`` and ``_b`` (LVT), against 419.6 ps at the launching register.

Setup clock buffer swaps on run r14's routed database (r14e, commit 3a934f0)
----------------------------------------------------------------------------

Run r14's one miss has no threshold swap left on its data path, so the eco stage now also swaps clock buffers for setup, the mirror of its hold swaps (see the plan, Repair after routing): for each path between registers or SRAMs under 5 ps of setup slack at SS, the capturing branch's buffers one flavour slower and the launching branch's one flavour faster, one buffer at a time, each kept only if the endpoint gains, setup and its total negative slack get no worse, hold stays at 1 ps or above, no further hold path falls under 1 ps, and the clock pin slew rule holds. Port paths are left out, since the flow's session counts the hit port from another reference than sign-off. A first version let the port paths through (a port pin's cell is the top instance) and swapped upper tree buffers such as ``clkbuf_1_1_0_clk_regs`` for the hit port paths that sign-off passes; it was stopped, and commit 3a934f0 leaves them out as intended.

Run r14e is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit 3a934f0 whose ``build`` folder is a copy of run r14's. Commit 3a934f0 changes no input of synthesis to detailed routing against 3d51391, so the stage stamps kept run r14's databases through the route stage, and make reran only the eco stage, fill, GDS, the flow's timing, sign-off and the project's own checks (1 h 2 min, peak 9.4 GB). It is therefore not a run from an empty build folder.

::

   eco: 43 clock buffers swapped for hold, setup -17.3 ps, hold 1.1 ps
   eco: clock buffer sram_clkbuf_5_b from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R for setup, setup -17.26 ps, hold 1.10 ps
   eco: clock buffer clkbuf_leaf_118_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for setup, setup -17.26 ps, hold 1.10 ps
   eco: clock buffer clkbuf_leaf_116_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for setup, setup -17.26 ps, hold 1.10 ps
   eco: clock buffer clkbuf_leaf_11_u_context.read_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R for setup, setup -17.26 ps, hold 1.10 ps
   eco: clock buffer clkbuf_leaf_13_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for setup, setup -17.26 ps, hold 1.10 ps
   eco: 5 clock buffers swapped for setup, setup -17.3 ps, hold 1.1 ps

The first swap delays the clock of ``u_ctx_b0_lo`` and the second speeds up the leaf of ``u_context.drain_select[10]``, the two ends of run r14's miss. The eco stage took 1,085 s (4.3 GB).

Sign-off: **SIGNOFF PASS dre: 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults, record (the record check writes ``runs/signoff.csv`` with ``--record`` and compares nothing).

.. list-table::
   :header-rows: 1

   * - Item
     - Run r14e
     - Run r14
     - Limit
   * - setup, func/SS and mbist/SS
     - +4.6 ps (``hit_data[7]`` into ``u_config.hash_bucket[4]``)
     - -0.3 ps (``u_ctx_b0_lo`` wd_in[76]), +4.3 ps
     - 0
   * - setup, TT, FF
     - +117.1 ps, +177.1 ps
     - +117.4 ps, +177.1 ps
     - 0
   * - hold, SS, TT, FF (every mode)
     - +3.6 ps, +4.6 ps, +1.1 ps
     - the same
     - 0
   * - clock pin slew at TT
     - 48.2 ps, no pin over
     - 48.2 ps
     - 60 ps
   * - port skew at SS, TT, FF
     - 42.5 ps, 26.9 ps, 23.9 ps
     - the same
     - 45.45 ps
   * - mean clock arrival at SS; sign-off's clock skew figure
     - 383.5 ps; 87.1 ps
     -
     -
   * - slew and capacitance
     - no pin over; worst 0.310 ns, 10.64 fF
     - the same
     - 0.32 ns, 23.04 fF
   * - static drop at the workload's power (estimate)
     - 1.113% VDD at ``sram_clkbuf_6_b``, 1.380% VSS at ``clkdelay_1``
     - the same
     - 2.4%
   * - power at TT, workload (estimate)
     - 61.52 mW: 38.24 mW SRAMs, 4.93 mW clock, 7.57 mW registers, 10.78 mW logic; 1.70 mW leakage
     - 61.51 mW
     -
   * - routing, drc, lvs, equiv, gatesim, crossings, rtl
     - pass (0 router violations, 258 rules, no marker)
     - pass
     -
   * - bench, coverage, mutants
     - 16 of 16; 100% lines, 99.63% branches; 30 of 30, 20 of 20
     - the same
     - 90%, 85% and 70%
   * - die, cells
     - 48,878 um2; 61,820 standard cells, 9,291 um2 (58.6% with the macros)
     - the same
     - 48,600 to 48,900 um2

The project's own checks pass on run r14e's final database (``make own-checks``, run by ``make signoff``): xcheck on the RTL and the netlist (1,729 clk edges, no unknown control output after reset), scan shift of 16 chains of 598 to 599 flops with 0 errors, and SLVT at 5.54% of the 61,820 standard cells (RVT 0.55%). ``make views`` built every view of run r14e and read each back (the abstract, the Liberty models at SS, TT and FF, and the constraints of each mode against the final netlist), and ``make views-selftest`` refused each damaged view.

The flow's own timing report of the final database (``reports/6_final_timing.txt``, both corners in one session) reads -26.9 ps in ``func`` on the hit port paths, against sign-off's +4.6 ps: that session counts the port from another clock reference than sign-off's one-corner modes, as the eco stage's session does. Sign-off's figure is the one that counts.

The static drop maps of run r14e, drawn by scripts/ir_map.py from sign-off's per-instance voltages at the workload's power (estimates): 7.79 mV (1.113%) on VDD at ``sram_clkbuf_6_b`` and 9.66 mV (1.380%) on VSS at ``clkdelay_1``, both in the SRAM clock branches by the north edge, farthest from the bumps. Scaled to 1.25 times that power they are 1.39% and 1.73%, against 3%.

.. image:: img/r14e_ir_VDD.png
.. image:: img/r14e_ir_VSS.png

The worst paths of run r14e by mode, corner and check are in the timing excerpt of run r14e.

``signoff run signoff/dre.toml --release`` on the same database (its own output folder, 28 min) gave **SIGNOFF PASS dre: 29 passed**; not applicable: frozen, antenna, rebuilt, levels, faults. Its record check compared 19 figures with ``runs/signoff.csv`` and passed.

What is next
------------

* One ``make signoff`` from an empty build folder at the head, to show the whole flow giving SIGNOFF PASS in one go (about 4 h 40 min: run r14's 3 h 39 min with the longer eco stage). Run r14e reached it from run r14's routed stages, which the head's stage stamps keep.
* Then ``signoff run signoff/dre.toml --release`` on that run (it passed on run r14e), and release 1.0.
* The hit port paths hold only +4.6 ps at SS; the flow's sessions read them about 30 ps worse than sign-off, so neither the tree stage's setup repair nor the eco stage aims at sign-off's figure there.
