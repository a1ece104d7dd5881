Run r16: the cut-packet ECO of release 1.1
==========================================

Run r16 builds release 1.1 as an ECO on release 1.0's final database, the database of run r15. Release 1.1 decodes a hit that cuts a configuration packet short at once and turns the empty pipeline slot ahead of it into the packet's cause 4 event (*Straubing-DRE plan*, sections Configuration ordering, Admission and reservations and Release 1.1 ECO). The run used the make rules of eco/eco.mk in one build folder, stage by stage, with ``build/dre`` linked to run r15's build folder, at 8 threads and 11 for detailed routing.

Sources
-------

``eco/apply.sh`` copies the sources into ``build/eco`` and applies ``eco/rtl.patch`` and ``eco/tb.patch``. The RTL patch changes ``dre_config``, ``dre_candidate``, ``dre_event`` and ``dre``. It keeps the packet state register's two-bit encoding with a ``fsm_encoding`` attribute, because the first synthesis of the patched RTL recoded it into three bits, which the routed netlist does not have.

Sign-off of the patched sources (``make eco-quick``, ``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, every run passes
   * - coverage
     - 100% of lines (707 of 707), 99.64% of branches (276 of 277, the reset synchronizer's test-mode branch)
   * - mutants
     - 30 of 30, and 20 of 20 in control logic

The testbench patch asserts, in ``+test=config``, the cause 4 event at edges 5 and 6 and a four-word cutting hit's words at edges 7 to 10, for cuts after the header and after the first data word, back to back and after one or three idle cycles. It also covers cutting hits with field code 6 or 7, a header that cuts a packet followed by a hit that cuts the new one, the hit behind a cutting hit (DR21), nearly full queues at fills of 20 to 27 words with ``evt_ready`` low against a model of admission, and core resets one to three edges after the cut. On release 1.0's RTL the patched ``+test=config +seed=4`` fails with 122 errors, among them the edge-11 words of a cutting hit. The excerpt is in ``eco/tb_on_release_1_0.txt``. The patched bench also fails on two broken copies of the 1.1 RTL: one that holds admission for a cycle after every cut, and one with the bound behind a cutting hit at 24 instead of 23.

Gate change
-----------

``eco/cut_hit.tcl`` adds 32 cells and 32 nets, moves the loads of six nets and rewires four pins of two existing cells. It removes no cell and adds no register, clock cell or port.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - cut signal from the HASH registers (``eco_cut_idle``, ``not_hit``, ``no_hit_cut``, ``hit_cut``)
     - 4
   * - decode state, one AND-OR gate a bit, with the valid hit (``hash_full``, ``decode_0``, ``decode_1``)
     - 3
   * - header select of the slot word's bits 57:0 (``decode_low_0``, ``decode_low``, ``header_select``, ``not_header_select``)
     - 4
   * - admission behind a cutting hit at 23 words (``cut_room``, ``admit_room``)
     - 2
   * - incrementer of the reservation count (``cut_counted``, ``carry_1`` to ``carry_5``, ``count_0`` to ``count_5``)
     - 12
   * - cause 4 event at READ (``kind_0`` to ``kind_2``, ``cause_58`` to ``cause_61``)
     - 7

Two checks proved the change before placement. Sign-off's equiv passed on the changed database against the synthesis of the patched copy (6 of 6 items, 116 s). A random simulation of both netlists at every register and macro pin, 2,048 vectors a pass, found no difference beyond the 99 scan and reset-bypass pins that also differ between release 1.0's own synthesis and its final netlist.

The first placement of the change read a setup path of -16.2 ps (flow session, placement estimates for the new wires) from ``u_config.packet_state[0]`` through four new gates into ``u_context.write_entry[11]``. Each decode state bit is therefore one AND-OR gate of the state bit and the valid hit. A second placement read -8.1 ps into ``u_event.reserved[5]`` through a ripple incrementer, so each carry became one AND gate of the lower bits. After both changes every path through a new net read +15.0 ps or more, the worst into ``u_event.reserved[5]`` (worst of the block -26.9 ps on the hit port, as in run r15's flow session). Legalization moved the new cells by 3.6 um at most.

Routing
-------

Release 1.0's final database has its fill taken out, the 32 cells legalized around the kept cells, and the wires of the 57 nets whose pins changed taken off. A global route gives every net its guides, and ``eco/route.tcl`` keeps the guides of the nets without wires only, so that the router routes those and keeps every other wire. Five routes were tried, each at 11 threads. A router pass over the die takes about 22 minutes here, however few nets it routes.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router violations after each iteration
     - Result
   * - 1: the changed nets only
     - 57
     - 571, 427, 420
     - stopped in the fourth iteration, not converging
   * - 2: also every kept net with M2 or a via to M2 over the new cells
     - 173
     - 1,379
     - stopped in the second iteration
   * - 3: as 1, with release 1.0's threshold swaps taken back for routing
     - 57
     - 232 after a third of the first iteration, as in attempt 1
     - stopped in the first iteration
   * - 4: as 3, with the changed nets' guides widened to every layer over their pins and 3 um around
     - 57
     - 581, 523 after 40% of the second
     - stopped in the second iteration
   * - 5: as 4, with every net but the clock nets that has a wire on M1 to M4 in the box of the changed pins and 1 um around (35 x 16 um)
     - 3,231
     - 11,041, 874, 567, then 535 at 40% of the fourth iteration
     - stopped at the end of the session, still converging slowly

The first iteration's report of attempt 2 (1,379 violations: 457 metal spacing, 413 shorts, 246 end-of-line keep-outs, 134 rechecks, 64 cut spacings) showed two kinds. About half lay in the 35 x 16 um around the change, nearly all shorts between changed and kept wires on M2 to M4. The kept nets have no guide, so the router can only move the changed nets, and their guides lead over tracks that kept wires fill. The rest lay across the die between clock nets of the event queue and context entries and the rails, around clock buffers that release 1.0's eco stage had swapped from LVT to SLVT or RVT after routing. The router reads those swapped cells' views as too close to the wires that it had routed around their LVT views. Sign-off's routing and drc checks passed on that layout in run r15, so these are differences of the views only. Attempt 3 therefore gives the 2,870 swapped cells their routed flavours for the route and the final ones after it. Neither attempt 3 nor the wider guides of attempt 4 changed the violations around the change, so attempt 5 lets the router move the wires there too.

Attempt 5 converged as a normal route does, but it routes 3,231 nets against the plan's target of 120, and it did not finish within the session. Release 1.1 is therefore not routed, its ``signoff run signoff/dre_eco.toml`` has not run on a routed database, and the row ``release_1_1_route`` stands in ``signoff/pending``. ``make signoff`` signs off release 1.0 alone until the ECO routes, and ``make signoff-eco`` runs the ECO's chain. The next attempt should hold the kept nets as fixed shapes, so that the global router sees them and plans only the 57 changed nets, as a route in a scratch session from the DEF whose wiring is spliced back.

Layout picture
--------------

The new cells (highlighted) lie in a box of about 26 x 8 um in the configuration and candidate logic, below the candidate SRAMs, drawn in an OpenROAD GUI session with the commands of eco/picture.tcl from the database of attempt 1's change stage, with the nets hidden. ``make eco-picture`` draws the same from the routed ECO once it exists.

.. image:: img/r16_eco_cells.png

Clock spread of release 1.0
---------------------------

``scripts/clock_skew.tcl`` on run r15's final database, with its extraction, one corner a session:

::

   Clock arrival at the clk sinks of 6_final.odb, slow corner, extracted parasitics
     group                   sinks   min_ps  mean_ps   max_ps spread_ps
     all registers            9584    379.5    409.5    472.7     93.1
     free                     2330    381.2    399.6    444.4     63.2
     sram                       12    383.3    416.0    441.7     58.4
     gated branches (means)     51    390.9    405.5    448.4     57.4
     insertion delay 409.5 ps (mean over the registers), spread 93.1 ps, 70.1 ps from 1% to 99%

   Clock arrival at the clk sinks of 6_final.odb, fast corner, extracted parasitics
     all registers            9584    238.0    258.3    288.6     50.6
     gated branches (means)     51    248.1    256.0    276.1     28.0
     insertion delay 258.3 ps (mean over the registers), spread 50.6 ps, 40.6 ps from 1% to 99%

The plan's target of 40 ps from the 1st to the 99th percentile at SS, with every branch mean within 15 ps, is missed (70.1 ps, branch means -18.6 to +38.9 ps). *Straubing-DRE plan*, section Clock trees, gives what limits it. The ECO adds no register and no clock cell, so release 1.1 would keep these figures. Sign-off reads release 1.0's clock skew as 87.1 ps.

Compare points that rest on random cycles
-----------------------------------------

Sign-off's rtl check of run r15 proved 30,725 of its 30,728 compare points and left three registers undecided, ``u_config.header[59]`` to ``[61]``, which rest on its random runs (points.txt of the check). Their next-state logic was traced in release 1.0's synthesized and final netlists. Each is the register held, or cleared when a record header loads, and a combinational proof with Yosys (``sat -prove``, registers cut, on the RTL and both netlists) shows it equal to the RTL's next-state function with no reachable-state fact needed. Why the check leaves exactly these three open could not be found from the design's side, and the check itself is not examined by the project. Storing only header bits 57:0 and rebuilding the opcode in the acknowledgement would remove the three registers, but it also removes four flip-flops from the scan chains, so the ECO does not make that change. The point stays open for release 1.1's sign-off.

Hold trial stage
----------------

The trial hold stage of run r11 (``make hold``) has left the flow and the README, since it never converged. Its route of changed nets, which retries nets that the router names in DRT-1231, is now ``eco/route.tcl`` and serves the ECO. Its record stays in runs/r11_hold_stage.rst.

Not run
-------

The routed ECO's extraction, threshold swaps, fill, GDS, sign-off, ``--release`` bars, views, own checks and the comparison of the flow's and sign-off's readings of the hit port paths did not run, since the route did not finish. A whole ``make signoff`` from a clean checkout was not run in this session. Release 1.0's figures stay those of run r15.
