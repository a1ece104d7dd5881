Run r17: the route of release 1.1's ECO among held wires
=========================================================

Run r17 routes the cut-packet ECO of run r16 (*Straubing-DRE plan*, section Release 1.1 ECO) on release 1.0's final database, the database of run r15. Its gate change, legalization and sources are those of run r16. What is new is the route: the changed nets are routed in a session of their own that holds every other wire, and their wires are spliced back into the database. The run used the make rules of eco/eco.mk, at 8 threads and 11 for routing.

Route among held wires
----------------------

``eco/change.tcl`` takes the fill out, adds the 32 cells, legalizes them around the kept cells, takes the wires off the 57 nets whose pins changed and off the 65 kept nets that have a wire on M1, V1 or M2 over a new cell (four of them clock leaf nets), and writes the database and a DEF. ``eco/route.tcl`` reads the DEF and turns every other net, 63,088 of them, into a special net whose 1,646,721 shapes are special wires. The global router sees those wires as blockages and plans only the listed nets. The detailed router routes the listed nets and can neither move nor rip up special wiring. ``eco/splice.tcl`` writes the routed nets' wires into the change stage's database and reads each back.

``eco/wires.tcl`` reads a wire as the decoder's steps and writes it again from them in another database. The decoder's rectangles cannot be read from Tcl, so their offsets come from the wire's data. Each read is checked against OpenROAD's path iterator, which draws every segment. On 4,000 nets of release 1.0's final database, every net's steps drew the iterator's segments exactly, and every wire written again read back with the same steps (a trial session, not part of the flow).

The first route of this kind (the sixth attempt at the ECO's route) ended its first round at seven router violations between one routed net and one held net, ``_44046_``, on M2. With that net routed as well, 123 nets routed without a router violation in the second round, in 5.6 minutes, where run r16's attempts took 22 minutes a pass over the die. The splice, the release's eco stage (78 cells to SLVT, 33 one flavour slower for hold) and the finishing stage ran on the result. The flow's own timing read -27.1 ps of setup in func and mbist, on the hit port path that release 1.0's flow also reads at -26.9 ps, and +1.7 ps of hold.

Sign-off of that first route (``signoff run signoff/dre_eco.toml``, not recorded) gave 25 passed and five failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, corners, equiv, lvs, electrical, ir, power, bench, gatesim, mutants, coverage and the rest
     - passed; setup +4.3 ps and hold +1.7 ps, as in release 1.0 within 0.3 ps; equiv against the synthesis of the patched copy
   * - routing, drc
     - 58 corner-to-corner spacings under 20 nm, 13 on M2 and 45 on M3 (drc: 9 and 40 in the windows that it draws), each between a routed net and a held net
   * - frozen
     - the except list (FILLER*, DECAP*) matched no change: sign-off does not count fill as changed, so the list left the configuration
   * - goals
     - ``nets_rerouted`` 121, over the plan's 120
   * - record
     - no row for dre_eco yet in runs/signoff.csv

The router does not hold its wires to the corner spacing of M2 and M3 against special wiring. Three ways round that were tried:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - every held net given its wires back, without guides, for the detailed router
     - a pass over the die took 22 minutes again, with 410 violations at 30% of the first; stopped
   * - the held nets that an own check of corner spacing names freed and routed in the next round
     - 220 nets in the third round, 5 router violations and 249 corner spacings against new held neighbours; each round reached further out; stopped
   * - the 4,683 held nets with a shape near a routed net's guide given their wires back without guides
     - 1,466 violations after the first iteration, 1,167 at 70% of the second; stopped
   * - the 91 held nets that the own check named shown to the router as ordinary wires without guides, the rest held
     - no router violation of a routed net; the own check (both corners convex) found 10 pairs, none against a shown net; 145 router violations between held and shown nets, all between wires that release 1.0 routed

The route stage therefore runs in rounds. A held net that a violation of a routed net names, by the router or by the own check, is shown to the router as ordinary wires without guides in the next round; a shown net that a router violation still names is freed and routed again. The router does not move a net without guides, and holds routed wires to every rule against it. Violations between two kept nets are reported apart and do not count: they lie between wires that release 1.0 routed and signed off, and the router reads some of them only because one side is special wiring.

The own check counts a pair of a routed and a special rectangle on M2 or M3 that lie diagonally apart, closer than 20 nm in the larger gap, with either facing corner convex. On the first route it counted 102 pairs, all 58 of sign-off's among them; requiring both corners convex it counted 42 and missed 16, and without the convexity test it counted 143. The check was first also run against shown nets; in the second round of this run it counted 195 pairs where the router had left no violation of a routed net, and would have freed 60 shown nets, so shown nets were left to the router. The route's rounds file, with the 161 nets that those two rounds showed and without the 60 frees, was kept: a round's route does not depend on the check, and the change only stops it from freeing shown nets. ``make`` then started its rounds again from there, at round 1.

Rounds of the route
-------------------

``make signoff-eco`` ran the rounds on a clone of the repository whose release 1.0 build folder is a copy of run r15's. Every round routed its nets without a router violation of a routed net; the counts below are the own check's corner spacings against special wiring, and the router's violations between kept nets only, which do not count.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Held nets shown
     - Corner spacings counted
     - Kept-net violations
     - Next round
   * - 1 and 2 of the first make, before the check left shown nets out
     - 122
     - 0, then 117
     - 198, then 195 (against shown nets too)
     - 184 in round 2
     - 161 nets shown
   * - 1 of the second make
     - 122
     - 161
     - 29
     - 219
     - 18 more shown
   * - 2
     - 122
     - 179
     - 9
     - 226
     - 9 more shown
   * - 3
     - 122
     - 188
     - router stopped with DRT-1231 on ``u_candidate.read_word[48]$_DFFE_PP_/SE``, a pin of the shown scan enable net ``net4457``
     -
     - ``net4457`` freed
   * - 1 of the third make
     - 123
     - 187
     - 20
     - 230
     - 12 more shown
   * - 2
     - 123
     - 199
     - 9
     - 239
     - 5 more shown
   * - 3
     - 123
     - 204
     - 2
     - 242
     - 1 more shown
   * - 4
     - 123
     - 205
     - 0
     - 242
     - wires written

The third make's first round started from the rounds file of the second with the free of ``net4457`` added by hand, as the stage's own DRT-1231 rule, committed before that make, writes it; the round that would have found it again was not run. A round took 9 to 12 minutes at 11 threads, of which about 3 minutes hold the nets and about 6 route them. The 123 routed nets are the 57 whose pins changed, the 65 kept nets with wires over the new cells and the scan enable net; ``_44046_``, which the first route had to free, is now only shown.

The splice wrote the 123 nets' wires into the change stage's database and read each back. The stop ended the release's eco stage on that database. The next session resumed ``make signoff-eco ECO_SIGNOFF_FLAGS=--record`` in the same build folder: its content stamps found the route and splice current and reran the eco stage, fill, GDS and timing, then sign-off and the own checks.

Sign-off of the rounds' route
-----------------------------

``signoff run signoff/dre_eco.toml --record -j 8`` on that database gave **SIGNOFF OPEN dre_eco: 28 passed; open: goals**. The one failing item is the goal ``nets_rerouted``: 123 against the plan's 120, under its pending row. Every other check passed:

* routing: 0 violations, 0 shorts, 0 of 63,210 signal nets open (the first route's 58 corner spacings are gone).
* drc: 0 violations in 258 rules on 103 of the die's 512 windows; the GDS holds every wire and cell of the database.
* frozen: 0 changes to ports, pins, pin order, outline, placement and clock tree. Figures: 32 cells added, 0 removed, 109 resized (the eco stage's threshold swaps), 0 moved, 123 nets routed again.
* slack: setup +4.2 ps, hold +1.7 ps, 69 of 69 items. The flow's final report reads func setup -27.1 ps on the hit port paths.
* equiv, rtl, gatesim, lvs, electrical, clocks, crossings, ir (1.113% VDD, 1.380% VSS, estimates), power (61.53 mW, estimate), bench, coverage and mutants.
* rtl still rests 3 of 30,728 compare points (``u_config.header[59]`` to ``[61]``) on 20,000 random cycles.

The own checks passed on its final database: xcheck on the patched RTL and the netlist, scan shift of 16 chains with 0 errors, SLVT 5.66%.

The figures went into this build's copy of runs/signoff.csv and were not committed, since run r18 changes the route: setup 0.004204 ns, hold 0.001744 ns, power 61.5289 mW, wire 802,665 um, synth cells 52,940.

Not run
-------

``--release``, the ECO's views and the layout picture of the routed ECO did not run on this database. A clean ``make signoff-eco`` from an empty rounds file was not run: the rounds above started from earlier rounds' files, as recorded.
