Run r04: review fixes, clock tree with the SRAMs on the register tree, and detailed routing
==========================================================================================

This run took the RTL of commit 197a641 through the flow of commit f941af9 with 6 threads to global route and 8 threads from detailed routing on. The RTL differs from the first freeze (6273822) by the fixes of review cases 1 and 2, the restarted memory BIST run's ``hit_ready``, and two changes that the clock tree's timing report asked for (see below). The build folder was a fresh one, so every stage ran.

.. image:: img/r04_global.png
   :width: 600

Synthesis and floorplan
-----------------------

Synthesis gives 52,221 standard cells and 7,279.3 um2 of cells (sign-off's size check passed with 52,221 cells against the ceiling of 100,000). The floorplan puts the core at 298.944 x 149.580 um (53.97% utilization) and the die at 307.584 x 158.220 um. The macro row fits with 8.30 um to spare.

Seed rows
---------

The first clock tree of this pass, still on the first frozen RTL, ended at -22.5 ps in func at SS on the seed row clock gates of ``u_hash``:

::

   u_input.read_pointer -> u_hash.gen_position[0].gen_row[14].u_row_gate.u_icg/ENA
   clock network delay (launch)   436.3
   clock network delay (capture)  300.3
   slack                          -22.5

The gates were clocked 136 ps ahead of the register that launches the seed write. With the port bypass of review case 1 the write can start at the hit port, where the enable read -116 ps at placement before repair. Commit 727f369 took the rows off their clock gates, and the tree on that RTL then failed on the seed registers themselves, -47.1 ps over 619 endpoints, because the enables of 392 registers were decoded from the port. Commit 197a641 decodes a seed write from the stored head of the input buffer only, so a seed write that finds the buffer empty costs one cycle, which the interface now lists. The bench passed 13 of 13 runs after each change.

Placement
---------

Global placement diverged on this RTL. Below an overflow of about 0.18 the placer spread the logic band until the wirelength rose from 0.58 m to 1.5 m at a target density of 0.55, and to 2.1 m at 0.65, at a stuck overflow of 0.10. Earlier runs had stopped near 0.2 only because divergence detection reverted them to a snapshot:

::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  376 overflow: 0.200 HPWL: 585126873

Global placement now stops at an overflow of 0.2 (commit 85253fe), which gave 0.596 m before legalization. The floorplan check then found logic in the channel mouths, which the detailed placer does not keep clear because their blockages are soft:

::

   FAIL 16 logic cells in the channels, such as _83246_

Blocking the channels outright during legalization failed on 221 repair buffers along the SRAM wires in the channels (DPL-0036), so placement now moves only the logic cells over the channel blockages to just below them before each legalization, and again while the legalizer puts some back, and buffers may stay. A placement with that flow then passed the floorplan check (7 channels clear of logic, holding 240 buffers) and the early sign-off (62,744 endpoints, 17 exceptions).

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built and driven afterwards by two buffers from the register tree (see *Straubing-DRE plan*, Clock trees). Hung one level above the leaves, the SRAMs were clocked 60 ps after the registers at SS and 90 ps at FF, which failed both setup and the SRAMs' 55 ps hold time on the write data; hung three levels above, they fall inside the registers' spread. The tree and its repairs took the cells to 9,427 um2 (59% utilization). Hold repair after the tree added 2,121 buffers (5,815 in run r03 with the stock macro tree), most of them on the hit port's inputs, whose capture registers are clocked 57 ps after the mean arrival that the port budget counts from.

Setup repair after the tree ended at -82.6 ps in the flow's own view. The worst endpoint is the input buffer's ready register, reached from the hit port through the bypass decode:

::

   hit_data[63] (in)                         input external delay 365.0 after a mean arrival of 445.3
   ... 14 cells of admission decode ...
   u_input.hit_ready_q/D                     arrival 1339.0
   clock network delay (capture)             372.6
   slack                                     -102.4

The decode of a word straight from the port takes 529 ps against about 426 ps left by the port budget and the early capture clock. The input buffer's count register is on the same path.

Global route
------------

Global routing found no overflow on any layer:

::

   M2   35.15%   M3   36.40%   M4   37.96%   M5   19.73%   M6   18.11%   M7    2.60%   total 25.55%

Setup and hold repair on global-route parasitics were dropped from the stage. Each stalled in its first pass (no move in 7 minutes, setup at -200.9 ps on ``hit_ready_q``, hold at -52.4 ps on scan inputs), and the earlier step of running pin access before global routing made each incremental update single-threaded for over 30 minutes. On global-route parasitics the database read -200.9 ps for setup and -52.4 ps for hold. Timing of the globally routed database on placement parasitics, one session a mode:

::

   6_1_global func   setup WNS   -102.4 ps TNS    -1222.3 ps   hold WNS     -3.7 ps TNS     -17.8 ps
   6_1_global shift  setup WNS    701.5 ps TNS        0.0 ps   hold WNS      5.1 ps TNS       0.0 ps
   6_1_global mbist  setup WNS   -102.4 ps TNS    -1222.3 ps   hold WNS     -3.7 ps TNS     -17.8 ps

Detailed routing memory
-----------------------

Detailed routing of run r03's database was killed for memory. On this pass's first clock tree (frozen RTL, stock global route), the router's memory grew through its first iteration: 4.6 GB at its start, 9.9 GB at 10%, 17.8 GB at 20%, 21.4 GB at 30% and 24.6 GB at 60%, at 8 threads. The same database with every supply shape above M2 removed gave 8.1 GB at 10%, and with M8 and M9 removed 8.3 GB, so the grid is not the cause. Limiting glibc to 8 malloc arenas gave the same 9.9 GB. The cause is still not known.

On this run's own global route, the router's first iteration reached 90% in 43 minutes with 25,293 violations and 28.2 GB. A second router session with its iterations bounded to the first (``DRT_END_ITER=1``) was started beside it from the same database, so that a dirty layout would exist for a first sign-off run within the pass. Together the two filled the machine's 48 GB (a swap file added for the purpose was not used by this machine), so the unbounded session was stopped.

Detailed route
--------------

The bounded session finished the router's first iteration in 57 minutes at 7 threads, with a peak of 29.7 GB, 803,882 um of wire and 877,409 vias, and 39,621 violations, two thirds of them on M2:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    618      0    221      0     42      0      8      0
   EOL                  0   2895      0    611      0    389      0     24      0      7      0      0
   Metal Spacing      114   1013      0   1784      0    677      0     74      0     48      0      3
   Recheck              7   3951      0   2814      0    913      0    202      0     22      0      1
   Short                0   4031    171   1112     32    744     22     78      7     96      0      1
   eolKeepOut           0  12924      0   1943      0   1889      0     98      0     33      0      0

The violations sit in the cell rows on M2 and M3, where 464,967 of the vias start on M2, not at the SRAM pins or under the supply straps. Global routing had put 35% of M2 and 36% of M3 to use but only 2.6% of M7, and placement stopped at an overflow of 0.2 leaves dense clusters (see the picture). The next run should reserve more of M2 and M3 in global routing, so that longer nets climb to M5 to M7, and spread the clusters before legalization, and judge both at global route by the congestion map before routing again.

The pass ended while the router's second iteration was running, so no routed database, GDS, final netlist or SPEF exists, and sign-off ran only on the sources and the synthesized netlist.

Sign-off
--------

On the sources (commit 0514096, RTL 197a641): lock, design, bench (16 of 16), coverage (100% of lines, 99.62% of branches) and mutants (30 of 30, and 19 of 20 in control logic) passed. The surviving mutant holds ``u_mbist.run_active_q`` at 1 in the reset branch; no test yet tells it apart. On the synthesized netlist, size passed with 52,221 cells. Not run: every check that needs the final database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r03
     - Run r04
   * - Standard cells synthesized
     - 51,456, 7,195 um2
     - 52,221, 7,279 um2
   * - Hold buffers, clock tree and global route together
     - 5,815 at global route
     - 2,121 after the clock tree, none at global route
   * - Setup WNS in func after the clock tree, the flow's own repair (ps)
     - -44.5
     - -82.6
   * - Setup and hold WNS at global route, placement parasitics, func (ps)
     - -40.6 after repair, hold not reported
     - -102.4 and -3.7, no repair
   * - Global route overflow, M2 usage
     - 0, 44.4%
     - 0, 35.2%
   * - Detailed route
     - killed at 10% of the first iteration
     - first iteration complete, 39,621 violations

