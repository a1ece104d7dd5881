Run r24: release 1.2 from an empty build folder
===============================================

Run r24 built release 1.2 in a fresh clone with ``build`` linked to an empty folder and an empty HOME, at 8 threads and 11 for detailed routing. It ran ``make route`` at commit 8029c92, and then, in the same clone and build folder, ``make signoff SIGNOFF_FLAGS=--record`` at commit e7501af. The two commits have the same inputs for every stage up to detailed routing (e7501af changes only flow/eco.tcl and the README), so the content stamps kept those stages and the second make started at the eco stage. The run took 2 h 4 min, from 20:17:57 to 21:47:58 for the first make and from 21:48:39 to 22:21:49 for the second, and ended with **SIGNOFF PASS dre: 28 passed** and the project's own checks passing.

Commit c938e5b then corrected two comments of flow/eco.tcl, and ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same folder, from 22:59:35. The eco stage ran again (605 s) and wrote a byte-identical database, so the finish stage's stamp held. Sign-off gave **SIGNOFF PASS dre: 28 passed** with the same figures (only the RTL simulation time differs), the own checks passed, and runs/signoff.csv was written unchanged. Release 1.2 is commit c938e5b. The release bars and views below are of that second make.

Its route database is byte-identical to run r23's, which was routed in another build folder from run r21's placement and tree. Its eco, final database and netlist are byte-identical to those of the same eco stage run on run r23's route in that other folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak
   * - synthesis
     - 1.1 min
     -
   * - floorplan and grid
     - 0.9 min
     -
   * - placement
     - 206 s
     - 2.6 GB
   * - clock trees
     - 274 s
     - 2.9 GB
   * - global route (no overflow)
     - 150 s
     - 2.9 GB
   * - trunk (repeater, global route afresh, slew repair)
     - 95 s
     - 2.9 GB
   * - detailed route (27,458, 4,919, 4,193, 72, 11, 11, 0 violations)
     - 4,255 s
     - 33.4 GB
   * - eco
     - 651 s
     - 5.1 GB
   * - fill, GDS and the flow's timing by mode
     - about 7 min
     - 3.4 GB
   * - sign-off
     - 14.5 min
     -
   * - own checks
     - 2.2 min
     -

Eco stage
---------

The eco stage now reads its constraints after the route's parasitics, takes port paths into its setup clock swaps on the register's branch, and ends with a last hold pass (commits e7501af and c938e5b; *Straubing-DRE plan*, Repair after routing). Its log::

   eco: round 1, 353 failing endpoints, 1936 cells swapped to SLVT, 99 kept for hold, setup -7.5 ps
   eco: round 2, 8 failing endpoints, 7 cells swapped to SLVT, 0 kept for hold, setup -4.8 ps
   eco: 281 cells made slower for hold, 0 swapped back for setup, setup -4.8 ps, hold -15.2 ps
   eco: 353 port registers, mean register clock arrival 411.4 ps over 9729 registers, port spread 40.1 ps
   eco: 22 clock buffers swapped for hold, setup -4.8 ps, hold -0.4 ps
   eco: clock buffer clkbuf_leaf_92_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R for setup, setup -4.76 ps, hold -0.42 ps
   eco: 6 clock buffers swapped for setup, setup -4.8 ps, hold -0.4 ps, port spread 37.5 ps
   eco: clock buffer clkbuf_regs_0_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold 1.07 ps, 0 endpoints under 1 ps
   eco: 1 clock buffers swapped in the last hold pass, setup -4.8 ps, hold 1.1 ps, port spread 42.2 ps
   eco: setup -4.8 ps, hold 1.1 ps, 0 slew or capacitance misses after the swaps

The session's worst setup, -4.8 ps, is ``test_mode`` into ``evt_valid``. The session leaves ``test_mode`` free at the functional clock, and sign-off holds it constant in every mode. Sign-off's worst register path at SS, +4.8 ps, is the session's 4.83 ps.

Before the change, the eco session read the hit port path ``hit_data[1]`` into ``u_config.hash_bucket[5]`` on run r23's eco database at -20.0 ps, and sign-off read -1.2 ps. The SDC's reference register for the port budgets was picked on placement estimates and arrived 45 ps after the extracted mean at SS. Read after the parasitics, the same session read -0.2 ps, and register paths such as ``u_context.read_base[130]`` D within 0.03 ps of sign-off (5.68 ps in both). Two trials on run r23's route led to the final form:

* The reading order and port paths alone (a first eco stage in run r23's build folder): the setup swaps above, and hold stayed at -0.42 ps on ``u_context.read_mask[16]`` into ``u_context.read_base[192]`` SI. In a probe session, each of six swaps on that path's branches (``clkbuf_0_u_context.read_clk`` one flavour faster; ``clkbuf_2_0_0_clk_regs``, ``clkbuf_0_clk_regs``, ``clkbuf_regs_0_clk``, ``delaybuf_9_clk`` and ``delaybuf_8_clk`` one slower) put a setup path under 5 ps or a second hold path under 1 ps. ``clkbuf_regs_0_clk`` to RVT, for one, gave that path +1.6 ps and the worst hold +1.07 ps, with one setup path at 4.83 ps and the port spread at 42.2 ps from a fresh mean (43.9 ps from the stale one).
* A last pass at 3 ps of setup with the stale mean and the 38 ps guard: no swap stayed. Taking the mean afresh and allowing 43 ps gave the log above.

Sign-off
--------

::

   SIGNOFF PASS dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run r23
     - Run r24
     - Limit
   * - setup at SS, func and mbist
     - -1.2 ps (``hit_data[1]`` into ``u_config.hash_bucket[5]``)
     - +4.8 ps (``u_context.issue_slot[5]`` into ``u_context.read_base[194]``)
     - 0
   * - worst hit port path at SS
     - -1.2 ps
     - +13.2 ps (``hit_data[1]`` into ``u_config.hash_positions[14]``)
     - 0
   * - setup at TT and FF, func
     - +109.1, +167.2 ps
     - +126.4, +177.4 ps
     - 0
   * - hold at FF, TT and SS
     - -2.9, +4.0, +6.7 ps
     - +1.1, +4.0, +6.3 ps
     - 0
   * - port skew at SS, TT and FF
     - 37.5, 32.9, 31.5 ps
     - 38.8, 35.5, 32.9 ps (``u_input.buffer_word[124]``, late)
     - 45.45 ps
   * - clock pin slew at TT
     - 55.1 ps
     - 55.1 ps
     - 60 ps
   * - power at TT, in the SRAMs (estimates)
     - 61.57 mW
     - 61.56 mW, 38.33 mW
     - SRAMs at least 33.6 mW
   * - static drop, VDD and VSS (estimates)
     -
     - 1.090%, 1.133%
     - 2.4%
   * - routing, drc, lvs
     - pass
     - 0 router violations, 0 shorts, 0 opens; drc pass (258 rules)
     -

Sign-off's gate-level simulation ran every bench test, ``+test=tap``, ``+test=mbist`` and ``+test=mbist_fault`` among them, on the synthesized and the final netlist from three random power-up states and from all ones, and all passed. Hold, setup and port skew are the same in every mode that times them. The worst paths by mode, corner and check are in runs/r24_timing.rst (written by scripts/timing_excerpt.py). The rtl check still rests 6 of 30,773 compare points (``u_config.hash_bucket[5]``, ``[7]``, ``u_config.hash_positions[5]`` and three more) on 20,000 random cycles, as in runs r21 to r23. The figures are in runs/signoff.csv (``dre`` rows).

Worst slack by mode and corner against run r23 (scripts/timing_compare.py):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - r23 (ps)
     - r24 (ps)
   * - func
     - SS
     - setup
     - -1.2
     - +4.8
   * - func
     - FF
     - hold
     - -2.9
     - +1.1
   * - shift
     - FF
     - hold
     - -2.9
     - +1.1
   * - mbist
     - SS
     - setup
     - -1.2
     - +4.8

Release bars and views
----------------------

``signoff run signoff/dre.toml --release -j 8`` on run r24's database, in the same clone, after each of the two sign-offs, with the same result::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views RUN_NAME=r24 FLOW_THREADS=2 -o build/dre/6_final.gds`` built every view and read each back, and ``make views-selftest`` refused each damaged view (about 3 minutes for both). Both ran after each of the two sign-offs and gave the same files (LEF, Liberty, SDC, bump map, scan chains and netlist compared byte for byte). The integration notes give these views' sizes, arcs, insertion delays and reference pins.

Own checks
----------

On the final database, by ``make signoff``:

* xcheck: PASS on the RTL and on 6_final (1,729 clk edges, four events).
* scan shift: PASS, 16 chains of 598 to 599 flip-flops, 0 errors.
* SLVT share: 4.97% of 61,743 standard cells (limit 35%).

Clock spread
------------

scripts/clock_skew.tcl on the final database, one corner a session, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean
     - 1st to 99th percentile
     - First to last
     - Gated branch means
   * - SS
     - 415.5 ps
     - 50.1 ps
     - 70.6 ps (387.6 to 458.2 ps)
     - 393.2 to 441.0 ps
   * - FF
     - 263.9 ps
     - 40.0 ps
     - 58.5 ps
     - 250.6 to 278.2 ps

The plan's target, 40 ps from the 1st to the 99th percentile at SS with every branch mean within 15 ps of the register mean, is missed (run r22: 62.5 ps). The earliest registers are ``u_context.drain_select`` (387.6 ps) and the latest ``u_mbist.group_mismatch_q`` (458.2 ps).

Pictures
--------

.. image:: img/r24_eco.png
   :alt: Routed layout of run r24 before fill: macro row along the north edge, logic band below it

.. image:: img/r24_ir_VDD.png
   :alt: Static drop on VDD, run r24, worst 1.090%

.. image:: img/r24_ir_VSS.png
   :alt: Static drop on VSS, run r24, worst 1.133%
