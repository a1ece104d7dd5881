Run r11: clock leaf driver swaps, and a hold stage whose route did not converge
================================================================================

Run r11 starts from run r10's routed database (head RTL 2d3b47e) and tries to close the three classes that r10's sign-off left open: hold, clock pin slew and slew. Two changes were made (commits 7ca0e0c and 66f141c):

* the eco stage first swaps to SLVT the drivers of clock nets whose sinks see more than 62 ps of slew at SS;
* a hold stage after it repairs slew and hold with new cells and routes the changed nets again, in two sessions (``flow/eco_hold.tcl`` and ``flow/eco_route.tcl``).

Synthesis to detailed routing were taken over from run r10, since none of their inputs changed. The eco stage and the hold repair ran at 8 threads, the hold stage's detailed route at 11.

Eco stage
---------

::

   eco: 3 clock drivers swapped to SLVT for clock pin slew
   eco: round 1, 366 failing endpoints, 1952 cells swapped to SLVT, 91 kept for hold, setup -17.1 ps
   eco: round 2, 3 failing endpoints, 7 cells swapped to SLVT, 1 kept for hold, setup -0.9 ps
   eco: setup -0.9 ps, hold -19.7 ps, 7 slew or capacitance misses after the swaps

The three drivers are the two context leaf buffers ``clkbuf_leaf_1_clk_regs`` and ``clkbuf_leaf_2_clk_regs`` and the delay buffer ``clkdelay_1``, whose sinks read 61 to 73 ps at SS on run r10's extraction. The swaps clocked their sinks a little earlier, which took hold at FF from -23.1 to -19.7 ps. They did not bring the worst clock pin under the limit: the leaf's wire, not its driver, sets that slew.

Hold stage
----------

The repair ran on the eco stage's extraction at SS, TT and FF, with the changed nets estimated from placement:

::

   eco: before repair: setup -0.9 ps, hold -19.7 ps, 7 slew or capacitance misses
   [INFO RSZ-0034] Found 83 slew violations.
   [INFO RSZ-0038] Inserted 131 buffers in 83 nets.
   [INFO RSZ-0046] Found 228 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 254 hold buffers.
   eco: after hold repair: setup -0.9 ps, hold 5.0 ps, 0 slew or capacitance misses
   eco: 385 new or resized cells legalized
   eco: 721 nets changed and are routed again

The 83 slew nets include 76 inside the 5% margin. Of the hold endpoints at FF in run r10's sign-off, 86 were scan shift paths between context entries (a flip-flop's QN straight into the next one's SI) and 35 were SRAM address and write data pins. The repair took 526 s and the session 745 s, at 4.8 GB.

The detailed route kept the wires of every other net and their guides were taken off, so that only the 721 nets were routed:

.. list-table::
   :header-rows: 1

   * - Session, attempt
     - Iterations and violations
     - Time
     - End
   * - 1
     - first pass at 90% with 3,242
     - 35 min
     - DRT-1231 on ``u_context.gen_entry[3].context_q[149]`` SE, a pin of a kept scan enable net (33 pins); the error's message holds only the code, so the stage failed
   * - 2, attempt 1 (the SE net routed as well)
     - 4,716, then 548
     - 36 and 31 min
     - DRT-1231 at the start of the third iteration on ``u_config.header[0]`` SI, a kept net
   * - 2, attempt 2 (both nets routed as well)
     - 5,256, 1,095, 1,006, 937, 931
     - 26, 28, 12, 10 and 9 min
     - stopped in the sixth iteration, not converging

Peak memory was 36.2 GB. Neither failing instance had a changed net, and neither stood within 1 um of a new cell in its row: both flip-flops have all five of their nets kept, and ``context_q[149]``'s neighbour in the row is a hold buffer from the clock tree stage. The router had ripped both kept nets up and then found no access point on their pins. Why, and why the second attempt stayed at about 930 violations, is not known. A trial that kept the guides of every net, so that the router may reroute a kept net within its guides, was first stopped at 20% of its first iteration to free the memory for this run's sign-off. Run again at 8 threads after the sign-off, it reached 90% of its first iteration with 2,782 violations (3,242 without the guides) and met the same DRT-1231 on ``context_q[149]`` SE. Its second attempt was still in its first iteration when this record was written. A test of the same stage on run r10's own eco database was stopped at 70% of its first iteration to start this run.

The hold stage is therefore not part of the flow (commit e4c6ab7). ``make hold`` runs it as a trial, and finish takes the eco stage's database.

Final database
--------------

Fill, GDS and extraction of the eco stage's database (run r11's ``6_final``). The flow's own timing of it, one corner a session (func mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Slew and capacitance misses
     - Worst clock pin slew
   * - TT
     - +116.8 ps
     - -5.6 ps (run r10: -11.3 ps)
     - 4
     - 62.3 ps, 4 pins over 60 ps (run r10: 64.1 ps, 4 pins)
   * - FF
     - +184.4 ps
     - -19.7 ps (run r10: -23.1 ps)
     - 7
     - 59.4 ps

Sign-off
--------

The whole sign-off run judged run r11's final database from the checkout at commit e4c6ab7 (the RTL with its comment pass, code unchanged), with ``--record``:

::

   SIGNOFF OPEN dre (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run r11
     - Run r10
   * - setup
     - pass: +2.3 ps func/SS, +8.3 ps mbist/SS, +129.8 ps TT, +188.8 ps FF
     - +2.3 ps, +8.3 ps, +129.0 ps, +188.9 ps
   * - hold
     - -19.7 ps FF (112 endpoints), -5.6 ps TT (10), +2.3 ps SS, worst ``u_mbist.g_ram[8].bus_addr_q[5]`` into ``u_cand_w0.u_macro/addr_in[5]``
     - -23.1 ps FF (121), -11.3 ps TT (10), +3.6 ps SS
   * - clocks
     - clock pin slew at TT 62.3 ps on 4 of 9,663 pins (``u_context.read_mask[15]``); skew 63.3 ps, port skew 28.1 ps, mean latency 384.5 ps at SS
     - 64.1 ps on 4 pins, same skew and latency
   * - electrical
     - 7 pins over 0.32 ns, worst 0.334 ns at FF at ``_83789_/A1``
     - the same 7 pins
   * - drc, routing, lvs, equiv, gatesim, crossings, rtl, bench, coverage, mutants, goals
     - pass
     - pass
   * - ir at the workload's power
     - 1.103% VDD, 1.131% VSS (estimate)
     - the same
   * - power at TT
     - 61.43 mW, 38.24 mW in the SRAMs (estimate)
     - 61.42 mW

runs/r11_timing.rst lists the worst path of every group by mode, corner and check (scripts/timing_excerpt.py). The own checks pass on the final database: xcheck on the RTL and the netlist, scan shift of 16 chains of 598 to 599 flops with no error, and SLVT at 4.56% of the standard cells. ``make views`` built and read back every view of run r11. The drop maps and the bump map are those of run r10, whose grid and bumps this run shares.

.. image:: img/r11_eco.png

What is next
------------

* Hold after routing without the router. Most misses are scan shift paths with no cell between the flip-flops and SRAM inputs whose clock arrives late once routed. A delay cell on every direct QN to SI connection whose hold slack at the clock tree stage is under about 25 ps, and a larger hold margin at the SRAM input pins before routing, would leave the routed design with no new cells to add.
* The hold stage's route: find why the router loses the access points of kept pins that no change touched, since keeping every net's guides did not avoid it, and why the second attempt stalled, from the router's marker report of each iteration.
* Clock pin slew: split the one context read register leaf that is over the limit, before routing.
