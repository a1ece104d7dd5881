Run r18: the ECO route with fewer kept nets routed again
=========================================================

Run r18 is release 1.1's ECO chain (``make signoff-eco``) at commit bc8314b, in a build folder whose release 1.0 database is run r15's. It follows run r17, whose rounds' route signed off with one open goal: 123 nets routed again against the plan's target of at most 120.

What changed against run r17
----------------------------

* The change stage (eco/change.tcl) routes again a kept net with a wire over a new cell only where the wire is on M1 or V1, or on M2 across the span in x of one of the new cell's signal pins. Every wire over the new cells in run r17 was on M2, and 3 of those 65 nets (``_02714_``, ``_14209_`` and ``_16792_``) cross no pin's span: an M2 wire between a cell's pins neither shorts a pin nor takes a track that reaches one. Those three keep release 1.0's wires. A scratch script read each of the 65 nets' M1, V1 and M2 shapes over the 32 new cells from release 1.0's database before the change.
* The route starts from the decisions of run r17's rounds (eco/route_seed.txt: 205 held nets shown to the router, and the scan enable net ``net4457`` freed after DRT-1231), which the route stage now reads before the build's own rounds file. The seed carries no checksum, since the change stage's DEF differs from run r17's by the three nets.

Change stage
------------

57 nets whose pins changed and 62 kept nets with wires over the new cells lost their wires, 119 in all; four of the 62 are clock leaf nets, as in run r17 (``clknet_leaf_15``, ``17``, ``21`` and ``79`` of ``clk_regs``). With ``net4457``, the route routes 120 nets.

Rounds
------

Each round at 11 threads took 21 to 22 minutes, beside run r17's sign-off in its first two rounds.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Held nets shown
     - Router violations of routed nets
     - Corner spacings counted
     - Kept-net violations
     - Next round
   * - 1
     - 120
     - 205
     - 0
     - 6
     - 242
     - 4 more shown (``_18543_``, ``_30785_``, ``net4501``, ``net7192``)
   * - 2
     - 120
     - 209
     - 0
     - 1
     - 242
     - 1 more shown (``_11033_``)
   * - 3
     - 120
     - 210
     - 0
     - 0
     - 242
     - wires written

The 242 kept-net violations lie between held wires of release 1.0 that the router reads as special wiring; they name no routed net and are reported apart, as in run r17. The five nets shown in rounds 1 and 2 were added to eco/route_seed.txt for run r19, so that a rebuild from the same DEF needs one round.

The splice wrote the 120 nets' wires into the change stage's database and read each back (no antenna, supply or unrouted net found). The release's eco stage then gave setup -27.1 ps and hold +1.7 ps in the flow's own session, with no slew or capacitance miss.

Checks on its final database
----------------------------

* ``signoff run signoff/dre_eco.toml --only frozen,goals -j 2``: frozen passed (0 changes to ports, pins, pin order, outline, placement and clock tree), with 32 cells added, 0 removed, 109 resized, 0 moved and **120 nets routed again**, so the goals on the size of the change pass (cells added 32 of at most 40, nets 120 of at most 120). The goals on the bench, power and outline had no figure in a run of those two checks alone, and that run's verdict was FAIL for that reason.
* The project's own checks (``make eco-own-checks``): xcheck on the patched RTL and on the final netlist, scan shift of 16 chains (598 or 599 flip-flops each) with 0 errors, SLVT 5.66% of the standard cells; all pass.
* ``make views RUN_NAME=r18 FLOW_THREADS=2 -o build/dre_eco/6_final.gds`` built release 1.1's views from this database and read each back, and ``make views-selftest`` refused its three damaged views. Against release 1.0's views, the abstract, floorplan report, scan chain list and the three mode constraints are byte for byte the same; the timing models differ in the cell area (25,802.850 against 25,799.332 um2) and in arcs of ``evt_ready``, ``hit_valid``, ``evt_data``, ``hit_data``, ``scan_in`` and ``scan_out``. ``evt_ready``'s setup at SS went from 15.3 to -33.2 ps and its hold from 263.9 to 271.6 ps; the insertion delays and the arcs of ``evt_data[0]``, ``evt_valid`` and ``hit_data[0]`` that the integration notes list are unchanged.
* ``scripts/clock_skew.tcl`` with the final extraction: 9,584 registers, at SS 379.5 to 472.7 ps (spread 93.1 ps, 70.0 ps from the 1st to the 99th percentile, gated branch means 391.2 to 448.4 ps); at FF 238.0 to 288.6 ps (50.6 ps, 40.6 ps from the 1st to the 99th percentile). Release 1.0 read 70.1 and 40.6 ps.

A first whole sign-off of this database, started beside run r19's detailed route at 3 jobs, was stopped by a memory guard after lvs and crossings had passed, when the machine's available memory fell under 3.5 GB.

Sign-off
--------

Once run r19 was stopped, ``signoff run signoff/dre_eco.toml --record -j 8`` on this database gave **SIGNOFF PASS dre_eco: 29 passed** in 38 minutes (not applicable: antenna, rebuilt, levels, faults, and record, since this run wrote release 1.1's 17 figures into runs/signoff.csv). Its figures:

* frozen: 0 changes to ports, pins, pin order, outline, placement and clock tree; 32 cells added, 0 removed, 109 resized, 0 moved, 120 nets routed again. goals: 9 of 9, among them the size of the change.
* routing: 0 violations, 0 shorts, 0 of 63,210 signal nets open; 802,662 um of wire, 836,965 vias. drc: 0 violations in 258 rules on 103 of the die's 512 windows (89,500 markers in the 15 rules that stock blocks break too are not judged); the GDS holds every wire, via, pin and cell of the database.
* slack: setup +4.2 ps at SS in func and mbist (``hit_data[7]`` into ``u_config.hash_bucket[4]``), +117.8 ps at TT, +176.7 ps at FF; hold +1.7 ps at FF, +6.7 ps at TT, +7.2 ps at SS.
* clocks: pin slew 48.2 ps at TT, port skew 42.4 ps at SS against 45.45 ps; sign-off's clock skew reads 87.1 ps. electrical: no pin over its slew or capacitance limit (worst 0.310 ns).
* equiv against the patched copy's synthesis, rtl (3 of 30,728 compare points, ``u_config.header[59]`` to ``[61]``, rest on 20,000 random cycles, as in release 1.0), gatesim, lvs, crossings, bench, coverage (100% of lines, 99.64% of branches) and mutants (30 of 30, 20 of 20).
* ir: 1.113% on VDD, 1.380% on VSS; power 61.53 mW, 38.24 mW in the SRAMs. Both are estimates.

Release bars
------------

``signoff run signoff/dre_eco.toml --release -j 8`` on the same database, after the recorded run, gave **SIGNOFF PASS dre_eco: 30 passed** in 44 minutes; the record check compared 19 figures with the rows that the recorded run wrote, and every other check gave the figures above.

Timing before and after
-----------------------

Worst setup and hold slack by mode and corner at sign-off, run r15 (release 1.0) against this run (release 1.1), the clock crossings' maximum-delay paths left out; written by ``scripts/timing_compare.py`` from the two sign-off folders. Every group's worst path is in runs/r18_timing.rst (release 1.1) and runs/r15_timing.rst (release 1.0). The flow's own final report of this database reads func setup -27.1 ps on the same hit port path (release 1.0's read -26.9 ps), about 31 ps worse than sign-off, and hold +1.7 ps; sign-off's figures are the ones judged.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Release 1.0, run r15 (ps)
     - Release 1.1, run r18 (ps)
     - Worst path of Release 1.1, run r18
   * - func
     - SS
     - setup
     - +4.6
     - +4.2
     - ``hit_data[7]`` to ``u_config.hash_bucket[4]$_DFFE_PN_``
   * - func
     - SS
     - hold
     - +3.6
     - +7.2
     - ``u_context.gen_entry[11].context_q[150]$_DFF_P_`` to ``u_context.gen_entry[13].context_q[150]$_DFF_P_``
   * - func
     - TT
     - setup
     - +117.1
     - +117.8
     - ``hit_data[7]`` to ``u_config.hash_bucket[4]$_DFFE_PN_``
   * - func
     - TT
     - hold
     - +4.6
     - +6.7
     - ``u_context.gen_entry[11].context_q[150]$_DFF_P_`` to ``u_context.gen_entry[13].context_q[150]$_DFF_P_``
   * - func
     - FF
     - setup
     - +177.1
     - +176.7
     - ``hit_data[7]`` to ``u_config.hash_bucket[4]$_DFFE_PN_``
   * - func
     - FF
     - hold
     - +1.1
     - +1.7
     - ``u_context.gen_entry[12].context_q[157]$_DFF_P_`` to ``u_context.gen_entry[15].context_q[157]$_DFF_P_``
   * - shift
     - SS
     - setup
     - +1812.4
     - +1812.4
     - ``u_tap.tdo$_DFF_NN0_`` to ``tdo``
   * - shift
     - SS
     - hold
     - +3.6
     - +7.2
     - ``u_context.gen_entry[11].context_q[150]$_DFF_P_`` to ``u_context.gen_entry[13].context_q[150]$_DFF_P_``
   * - shift
     - TT
     - setup
     - +1863.1
     - +1863.1
     - ``u_tap.tdo$_DFF_NN0_`` to ``tdo``
   * - shift
     - TT
     - hold
     - +4.6
     - +6.7
     - ``u_context.gen_entry[11].context_q[150]$_DFF_P_`` to ``u_context.gen_entry[13].context_q[150]$_DFF_P_``
   * - shift
     - FF
     - setup
     - +1892.1
     - +1892.1
     - ``u_tap.tdo$_DFF_NN0_`` to ``tdo``
   * - shift
     - FF
     - hold
     - +1.1
     - +1.7
     - ``u_context.gen_entry[12].context_q[157]$_DFF_P_`` to ``u_context.gen_entry[15].context_q[157]$_DFF_P_``
   * - mbist
     - SS
     - setup
     - +4.6
     - +4.2
     - ``hit_data[7]`` to ``u_config.hash_bucket[4]$_DFFE_PN_``
   * - mbist
     - SS
     - hold
     - +3.6
     - +7.2
     - ``u_context.gen_entry[11].context_q[150]$_DFF_P_`` to ``u_context.gen_entry[13].context_q[150]$_DFF_P_``
   * - mbist
     - TT
     - setup
     - +117.1
     - +117.8
     - ``hit_data[7]`` to ``u_config.hash_bucket[4]$_DFFE_PN_``
   * - mbist
     - TT
     - hold
     - +4.6
     - +6.7
     - ``u_context.gen_entry[11].context_q[150]$_DFF_P_`` to ``u_context.gen_entry[13].context_q[150]$_DFF_P_``
   * - mbist
     - FF
     - setup
     - +177.1
     - +176.7
     - ``hit_data[7]`` to ``u_config.hash_bucket[4]$_DFFE_PN_``
   * - mbist
     - FF
     - hold
     - +1.1
     - +1.7
     - ``u_context.gen_entry[12].context_q[157]$_DFF_P_`` to ``u_context.gen_entry[15].context_q[157]$_DFF_P_``

Layout
------

The 32 new cells (green) in the die, and their neighbourhood of 27.0 x 7.3 um at (194.0, 42.4) um, from ``make eco-picture``'s script on this database before fill:

.. image:: img/r18_eco_die.png

.. image:: img/r18_eco_cells.png

Run r19, stopped
----------------

Run r19 was one ``make signoff SIGNOFF_FLAGS=--record`` of commit ca3ee33 in a fresh clone with an empty build folder, release 1.0 and then release 1.1's ECO. Its detailed route of release 1.0 went through the same violation counts as run r15 (27,347, 4,880, 4,032, 91 and 17 after the first five iterations) but ran about 1.3 times slower beside this run's checks. At that pace its ECO sign-off would have ended about six hours after its start, too late to be recorded before the stop, so it was stopped in the router's sixth iteration to give the machine to this run's sign-off. Both releases from one clean ``make signoff`` remain to be run.
