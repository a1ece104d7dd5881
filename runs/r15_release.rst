Run r15: release 1.0 from an empty build folder
===============================================

Run r15 is the release run of Straubing-DRE 1.0. It is one ``make signoff SIGNOFF_FLAGS=--record`` of commit 107c278 in a fresh clone, with ``build`` linked to an empty folder and an empty home folder, at 8 threads for the flow and 11 for detailed routing. Against commit 3a934f0 of run r14e, commit 107c278 changes only documents and run records, so its flow and sources are those of run r14e. The run went through in one go in 3 h 46 min of wall clock, from 02:45:36 to 06:31:44, and ended with **SIGNOFF PASS dre: 28 passed** and the project's own checks passing.

Stages
------

The times and peaks are those that each stage prints on its ``usage:`` line. The peak of sign-off is the largest sum of its sessions' resident memory, sampled every 15 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Peak
   * - synthesis
     - 02:47:29
     - 1.9 min
     - 0.4 GB
   * - floorplan and grid
     - 02:49:14
     - 1.7 min
     -
   * - placement
     - 02:55:23
     - 364 s
     - 2.5 GB
   * - clock trees
     - 03:03:19
     - 474 s
     - 2.9 GB
   * - global route (no overflow) and slew repair
     - 03:08:31
     - 311 s
     - 2.9 GB
   * - detailed route (27,347, 4,880, 4,032, 91, 17, 13, 13, 2, 0 violations)
     - 05:25:12
     - 8,192 s, of which 7,883 s in the router
     - 33.7 GB
   * - eco (threshold and clock buffer swaps, no new cell)
     - 05:45:25
     - 1,207 s
     - 4.3 GB
   * - fill, GDS and the flow's timing by mode
     - 05:57:52
     - 12.5 min
     - 3.4 GB
   * - sign-off
     - 06:26:10
     - 28.3 min
     - about 20 GB, with the views beside it
   * - own checks (xcheck on RTL and netlist, scan shift, SLVT share)
     - 06:31:44
     - 5.6 min
     -

Detailed routing is 60% of the run. Its violation counts after each iteration are run r14's, and the eco stage's lines are run r14e's:

::

   eco: 43 clock buffers swapped for hold, setup -17.3 ps, hold 1.1 ps
   eco: clock buffer sram_clkbuf_5_b from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R for setup, setup -17.26 ps, hold 1.10 ps
   eco: 5 clock buffers swapped for setup, setup -17.3 ps, hold 1.1 ps
   eco: 0 drivers of slew or capacitance misses swapped to SLVT
   eco: setup -17.3 ps, hold 1.1 ps, 0 slew or capacitance misses after the swaps

The eco session's -17.3 ps is on the hit port paths, which it counts from another clock reference than sign-off does (see the record of runs r14 and r14e).

Reproduction of run r14e
------------------------

The flow is deterministic at a fixed thread count. Run r15's final netlist, SPEF (but for its header date), LEF, Liberty models, SDC files and scan chain list are byte for byte those of run r14e. Its GDS matches run r14e's record by record once the library and structure dates are left out. ``runs/signoff.csv``, which ``--record`` wrote again, is unchanged, and sign-off's report of run r15 differs from run r14e's only in the GDS checksum, the output folder in two messages and the RTL simulation time. The layout picture of the README and the IR maps of the record of runs r14 and r14e therefore show run r15 too.

Sign-off
--------

::

   SIGNOFF PASS dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run r15
     - Limit
   * - setup, func/SS and mbist/SS
     - +4.6 ps (``hit_data[7]`` into ``u_config.hash_bucket[4]``)
     - 0
   * - setup, TT and FF
     - +117.1 ps, +177.1 ps
     - 0
   * - hold at SS, TT and FF, every mode
     - +3.6 ps, +4.6 ps, +1.1 ps
     - 0
   * - clock pin slew at TT
     - 48.2 ps, no pin over
     - 60 ps
   * - port skew at SS, TT and FF
     - 42.5 ps, 26.9 ps, 23.9 ps
     - 45.45 ps
   * - mean register clock arrival at SS
     - 383.5 ps
     -
   * - slew and capacitance
     - no pin over, worst 0.310 ns and 10.64 fF
     - 0.32 ns, 23.04 fF
   * - static drop at the workload's power (estimate)
     - 1.113% VDD, 1.380% VSS (1.39% and 1.73% at 1.25 times the power)
     - 2.4% (3% at 1.25 times)
   * - power at TT on the peak workload (estimate)
     - 61.52 mW: 38.24 mW SRAMs (every SRAM active), 4.93 mW clock, 7.57 mW registers, 10.78 mW logic, of which 1.70 mW leakage
     -
   * - routing, drc, lvs, equiv, gatesim, crossings, rtl
     - pass (0 router violations, 258 rules without a marker)
     -
   * - bench, coverage, mutants
     - 16 of 16, 100% of lines and 99.63% of branches, 30 of 30 and 20 of 20
     - 90% coverage, 85% and 70% of the mutants
   * - die, cells
     - 48,878 um2, 52,999 cells from synthesis and 61,820 in the final database
     - 48,600 to 48,900 um2

The worst paths by mode, corner and check are in the timing excerpt of run r15.

The static drop maps, drawn by scripts/ir_map.py from sign-off's per-instance voltages of run r14e, which run r15's match: 7.79 mV (1.113%) on VDD at ``sram_clkbuf_6_b`` and 9.66 mV (1.380%) on VSS at ``clkdelay_1``, both in the SRAM clock branches by the north edge, farthest from the bumps (estimates).

.. image:: img/r14e_ir_VDD.png
.. image:: img/r14e_ir_VSS.png

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run r15's final database
   * - ``scripts/xcheck.sh`` on the RTL and the final netlist
     - XCHECK PASS on both, 1,729 ``clk`` edges, no control output unknown after reset
   * - ``scripts/scan_shift.sh``
     - SCAN PASS, 16 chains of 598 to 599 flops (9,579 in all), 0 errors
   * - ``scripts/vt_share.tcl``
     - PASS, SLVT 5.54% of 61,820 standard cells (LVT 93.91%, RVT 0.55%)

Memory BIST and the TAP on the final netlist
--------------------------------------------

Sign-off's gatesim check runs the testbench on run r15's final netlist. In ``+test=mbist`` (seed 8) the TAP starts March C- on all twelve SRAMs, and the bench reads MBIST_STATUS and fails on any status other than done without a fault. In ``+test=mbist_fault`` (seed 9, ``+sram_fault=u_cand_w2``) the SRAM model of ``u_cand_w2`` holds one bit stuck, and every MBIST_STATUS read must report that SRAM's fault, across core and TAP resets. Lines of both logs:

::

   [3918] mbist: passing run: admission held 2780 cycles, run ended 2845 cycles after the start
   [9113] mbist: admission held 2823 cycles, run ended 2851 cycles after Update-IR
   [63157] mbist: run after an aborted run: admission held 2780 cycles, run ended 2845 cycles after the start
   BENCH PASS

   [1280] mbist_fault: memory BIST run with a stuck bit; instruction changed to MBIST_STATUS during the run
   [4367] mbist_fault: faulty run: admission held 2780 cycles, run ended 2845 cycles after the start
   [4833] mbist_fault: status reads with a core reset at each cycle around Capture-DR
   [19157] mbist_fault: trst_n alone, then both resets: the held result is read again
   BENCH PASS

Views and release bars
----------------------

``make views RUN_NAME=r15 -o build/dre/6_final.gds`` built every view of run r15 in 349 s at ``FLOW_THREADS=2`` and read each back: the abstract into OpenROAD, the Liberty models at SS, TT and FF into OpenSTA, and each mode's SDC against the final netlist. ``make views-selftest`` then refused each of its three damaged views (a truncated LEF, a Liberty model with a renamed pin and an SDC that names a missing port).

``signoff run signoff/dre.toml --release -j 8`` on run r15's database, in its own output folder, gave **SIGNOFF PASS dre: 29 passed** in 28 min; not applicable: frozen, antenna, rebuilt, levels, faults. Its record check compared 19 figures with ``runs/signoff.csv`` and passed.

What is open
------------

Nothing that sign-off measures is open. The one row of ``signoff/pending`` is the project's own ``latency_cut_packet``. A hit that cuts a configuration packet short and gives four event words transfers its last word at edge 11, one cycle over the 10-cycle bound. The hit port paths keep only +4.6 ps at SS, and the flow's own sessions read them about 30 ps worse than sign-off does, so a change that moves them is judged by sign-off alone.
