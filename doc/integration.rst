Straubing-DRE integration notes
===============================

Straubing-DRE is the rule dependency resolver of one match-engine cluster, and the processor places four copies of it. Each copy is a flat asap7 block with its own core clock domain, its own test access port and its own power bumps. It takes hits from the match engines adjacent on its west edge and sends events to the flow-action block farther east. The ports and their behaviour are specified in *Straubing-DRE interface*, and the structure, floorplan and grid in *Straubing-DRE plan*. These notes give what you need to place, connect, time and test the block.

These notes describe release 1.2 of the block, commit c938e5b, signed off at the level ``dre`` by run r24 (SIGNOFF PASS, 28 checks, and the release checks passed too; see *Straubing-DRE runs*, run r24). Release 1.2 is laid out anew. Its outline, pins, pin order and bumps are those of release 1.0, because the floorplan fixes them in numbers, and its timing models, netlist and parasitics are its own. The views and figures below are run r24's. Release 1.0 (commit 107c278, run r15) stays buildable at its commit, with the faults that the open items below name. Figures that rest on the SRAM's typical-only Liberty are estimates, and so is every power and drop figure.

Views
-----

``make views`` builds every view from the final database into ``build/dre/views`` and then reads each one back. From a clean checkout it first runs the whole flow. For the views of a database that is already finished, name its folder and mark the stream as up to date, so that no stage runs again:

::

   make views VIEWS_BUILD=DIR -o DIR/6_final.gds RUN_NAME=r24

Every view session uses one thread, and ``FLOW_THREADS`` sets how many run at once. The views of run r24 took about 3 minutes at ``FLOW_THREADS=2``, most of it in reading the parasitics of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - View
     - Contents
     - Size, run r24
   * - ``dre.gds``
     - Layout of the block. The SRAM cells are empty, because the kit's ``fakeram_256x128`` has an abstract only
     - 111 MB
   * - ``dre.lef``
     - Abstract of macro ``dre``: signal pins, supply pads and obstructions (see `Outline and keep-outs`_)
     - 41 kB
   * - ``dre_slow.lib``, ``dre_typical.lib``, ``dre_fast.lib``
     - Timing models in ``func`` at SS, TT and FF (see `Timing models`_)
     - 143 kB each
   * - ``dre.v``
     - Verilog of the routed block, scan chains stitched, without supply connections
     - 14 MB
   * - ``dre.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so one file serves every corner
     - 144 MB
   * - ``dre_func.sdc``, ``dre_shift.sdc``, ``dre_mbist.sdc``
     - Constraints of each mode, every value resolved (see `Constraints`_)
     - 77 to 81 kB each
   * - ``dre_bumps.txt``
     - Bump map: bump, net and pad centre in um
     - 1 kB
   * - ``dre_scan_chains.txt``
     - Order and polarity of every scan flip-flop on every chain
     - 511 kB
   * - ``floorplan.txt``
     - Die, core, macro positions and the span of the pins on each edge
     - 1 kB

Each view is read back by script, and ``make views`` fails on any error:

* the abstract into a fresh OpenROAD session, which checks the macro's size against the floorplan report, the direction, layer and edge of all 174 signal pins, every pad against the bump map, and that the obstructions and pins of each layer from M1 to M9 cover the outline with no overlap;
* each timing model alone into OpenSTA, which checks the cell, its 174 signal pins and their directions, the supply pins, and the ``clk`` arcs of the stream pins;
* each mode's constraints into OpenSTA against the final netlist and the kit's slow Liberty, failing on any warning (a name that matches nothing among them) and on any reference to another file, and checking the mode's clock periods.

``make views-selftest`` feeds each read-back a damaged view (an abstract cut off after 200 lines, the typical model with ``evt_ready`` renamed, and constraints that name a port ``hit_word``) and fails unless each one is refused for its fault.

Outline and keep-outs
---------------------

The outline of run r24, from the floorplan report of the views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run r24
   * - Die
     - 312.660 x 156.330 um
   * - Core
     - 304.020 x 147.690 um, 4.32 um inside the die on every side
   * - SRAM row
     - 12 macros of 16.72 x 84 um along the north edge of the core, from y = 67.968 to 151.968 um
   * - Pins
     - West and east edges on M4, south edge on M5 (see `Pins and budgets`_)

The outline is now fixed. Pin and bump positions move only if it changes, and then you must take them from the views of the run you integrate.

The block uses every layer up to M9, with signals on M1 to M7 and its supply on M8 and M9. The abstract therefore obstructs each of M1 to M9 over the whole outline, less the shapes of its own pins and pads, and no wire of the chip may cross the block. The pins sit on the die edge, so your router reaches them from outside the outline. The abstract written by OpenROAD did not obstruct the whole outline and laid each layer's obstruction over that layer's pins, so the views script draws the obstructions again.

Place every copy in R0 or MX, which keep the hit pins on the west and the event pins on the east. Any placement must also bring each of the block's pads under a chip bump of the same net (see `Bumps and supply`_).

Pins and budgets
----------------

Every signal pin is 0.24 um deep and 0.024 um wide. The budgets below are the delays outside the block, counted from the mean arrival of ``clk`` at the block's registers. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 4 fF load, so a weaker driver or a larger load uses up part of the budget.

.. list-table::
   :header-rows: 1
   :widths: 30 9 7 20 34

   * - Ports
     - Edge
     - Layer
     - Position, run r24
     - Budget outside the block
   * - ``hit_data[63:0]``, ``hit_ready``, ``hit_valid``, ``rst_n``, ``clk``
     - West
     - M4
     - 68 pins from y = 6.288 to 60.960 um, 0.816 um apart, in this order from the south
     - ``hit_valid`` and ``hit_data`` arrive 365 ps after the clock. ``hit_ready`` must be valid at the pin 410 ps before the next clock
   * - ``evt_data[63:0]``, ``evt_ready``, ``evt_valid``
     - East
     - M4
     - 66 pins from y = 5.568 to 61.728 um, 0.864 um apart, in this order from the south
     - ``evt_valid`` and ``evt_data`` must be valid at the pins 455 ps before the next clock. ``evt_ready`` arrives 410 ps after the clock
   * - ``scan_in[15:0]`` (bit 15 first), ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``scan_en``, ``test_mode``, ``scan_out[15:0]`` (bit 0 first)
     - South
     - M5
     - 40 pins from x = 116.064 to 196.560 um, 2.064 um apart, in this order from the west
     - ``tms`` and ``tdi`` arrive 8 ns after the rising edge of ``tck``. ``tdo`` and ``tdo_en`` are launched on the falling edge and must be valid 8 ns before the rising edge. ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` take 20% of the ``clk`` period outside the block

``rst_n`` and ``trst_n`` are asynchronous and have no budget outside the block. Inside it, ``rst_n`` is bounded to 1,818 ps from the port (two ``clk`` periods) and ``trst_n`` to 10 ns (half a ``tck`` period).

The 365 ps on the hit inputs assumes that the match engines abut the west edge and launch from registers close to it. The flow-action block may be farther away, because the event outputs leave 455 ps outside and come straight from the block's output buffer at the east edge, and ``evt_ready`` loads only the registers of that buffer.

Without contention, as *Straubing-DRE interface* defines it in Throughput and latency, every event word of a hit transfers within 10 ``clk`` cycles of the hit's transfer, which fits the flow-action block's window. An event carries the flow tag of its slot, so the flow-action block can drop events of a slot's earlier flow. The match engines must keep a word and its ``hit_valid`` until it transfers, and may send one word a cycle.

Clocks
------

``clk`` runs at 909 ps in functional use and memory BIST, and at 10 ns for scan shift. ``tck`` runs at 20 ns and is asynchronous to ``clk``. The two domains meet only through the block's own synchronizers, whose crossings are bounded in its constraints, so you need not balance ``tck`` against ``clk`` or time any path between them. Each copy takes its own ``clk``, and the four copies need no phase relation to one another.

The ``clk`` tree inside the block is built from BUFx12 and routed on M4 to M7. Its insertion delay from the ``clk`` pin, as the timing models give it (rising edge, shortest to longest path):

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Corner
     - Insertion delay, run r24
     - Source
   * - SS, 0.63 V, 100 C
     - 336.6 to 415.2 ps
     - ``dre_slow.lib``
   * - TT, 0.70 V, 25 C
     - 259.3 to 327.6 ps
     - ``dre_typical.lib``
   * - FF, 0.77 V, 0 C
     - 215.2 to 277.0 ps
     - ``dre_fast.lib``

Balance your tree so that the neighbours' registers are clocked at the block's mean arrival, because that is what the port budgets count from. Sign-off of run r24 measured a mean register clock arrival of 389.0 ps at SS and a port skew of 38.8 ps at SS (*Straubing-DRE runs*, run r24). The timing of the SRAM clock pins rests on the typical-only SRAM model, so it is an estimate.

Timing models
-------------

Each model is written in an OpenROAD session of its own with only its corner loaded, because with several corners loaded the fast model takes the slow clock-to-output. The models are written in ``func`` from the resolved functional constraints less ``set_driving_cell``, so that the driver of the ``clk`` port is not counted into every arc. Every arc is referred to the ``clk`` or ``tck`` pin and so contains the insertion delay. A few arcs of run r24, each the larger of its rising and falling values:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``evt_data[0]``, 5.76 fF
     - 491.6 ps
     - 370.9 ps
     - 302.0 ps
   * - ``clk`` to ``evt_valid``, 5.76 fF
     - 618.9 ps
     - 471.7 ps
     - 388.2 ps
   * - ``hit_data[0]`` setup, hold
     - 38.0, 226.4 ps
     - 20.1, 191.0 ps
     - 20.9, 169.3 ps
   * - ``evt_ready`` setup, hold
     - -27.5, 269.4 ps
     - -34.6, 214.7 ps
     - -35.9, 182.8 ps

``scan_en`` and ``test_mode`` are held low in ``func`` and have no arcs. For scan shift and memory BIST, time the block from its netlist, its parasitics and the mode's constraints. The models' VDD and VSS are supply pins on the corner's nominal voltage.

Constraints
-----------

Each mode's file stands alone. It is written by OpenROAD's timer from the block's own constraints after the built tree and the extracted parasitics are read at SS and FF, so every value and every object is resolved, and it needs no other file, variable or command. The input and output delays are given with ``-reference_pin`` on the clock pin of the register nearest the mean clock arrival, which in run r24 is ``u_context.gen_entry[15].context_q[156]$_DFF_P_/CLK`` in ``func`` and ``mbist``, ``u_mbist.g_ram[4].bus_addr_q[7]$_DFF_P_/CLK`` in ``shift``, and ``u_tap.status_shift_q[3]$_DFFE_PN0P_/CLK`` for ``tck``. These are names of the routed netlist and change with every run.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Held by case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 909 ps, ``tck`` 20 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``clk`` 10 ns, ``tck`` 20 ns
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, memory BIST select of each of the 12 SRAMs = 1
     - ``clk`` 909 ps, ``tck`` 20 ns

The written files keep no comments, so the reason for each exception is found in the block's constraint sources.

Bumps and supply
----------------

The supply enters only at VDD and VSS bumps, and the block has no supply pins other than its pads on M9. The pads sit on a 50 um staggered array, with rows 50 um apart, each row offset by 25 um from the next, and VDD and VSS alternating along each row. Every pad must have a bump of its own net above it, and the block must not be fed through a ring or through straps from outside. The bumps of run r24, named by row from the south and column from the west, with pad centres in um from the block's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Bump
     - Net
     - x
     - y
   * - A1
     - VSS
     - 18.830
     - 28.165
   * - A3
     - VDD
     - 68.830
     - 28.165
   * - A5
     - VSS
     - 118.830
     - 28.165
   * - A7
     - VDD
     - 168.830
     - 28.165
   * - A9
     - VSS
     - 218.830
     - 28.165
   * - A11
     - VDD
     - 268.830
     - 28.165
   * - B2
     - VDD
     - 43.830
     - 78.165
   * - B4
     - VSS
     - 93.830
     - 78.165
   * - B6
     - VDD
     - 143.830
     - 78.165
   * - B8
     - VSS
     - 193.830
     - 78.165
   * - B10
     - VDD
     - 243.830
     - 78.165
   * - B12
     - VSS
     - 293.830
     - 78.165
   * - C1
     - VSS
     - 18.830
     - 128.165
   * - C3
     - VDD
     - 68.830
     - 128.165
   * - C5
     - VSS
     - 118.830
     - 128.165
   * - C7
     - VDD
     - 168.830
     - 128.165
   * - C9
     - VSS
     - 218.830
     - 128.165
   * - C11
     - VDD
     - 268.830
     - 128.165

In run r24 each pad is drawn on M9 as four fingers of 1.6 um, 4 um apart, which span 13.6 x 16 um around the pad centre, because the rules allow M9 no wider than 2 um. The array is centred on the core.

The block's static drop limit is 3% per net at 1.25 times its peak workload's power, which is 2.4% at that power. It counts the drop from the block's own bumps to its cells. The drops of the package and of anything between the supply and the bumps come on top of it, so the chip's budget must hold the block's share and those drops together. In run r24 sign-off measured 1.090% on VDD and 1.133% on VSS at the workload's power, which is 1.36% and 1.42% at 1.25 times that power (estimates, *Straubing-DRE runs*, run r24).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 5 ``clk`` cycles, with ``clk`` running
     - Both edges are synchronized to ``clk``, so the core reset starts and ends at ``clk`` edges. Words in flight are lost, seeds are cleared, and the tables and contexts are cleared by a sweep after release. The TAP and the memory BIST result are not changed.
   * - ``trst_n``
     - 1 ``tck`` cycle
     - Asynchronous reset of the TAP to Test-Logic-Reset. The core is not changed, and a memory BIST run that MBIST_RUN has started goes on.

``hit_ready`` and ``evt_valid`` are gated by the reset synchronizer's registered output and change only just after a rising edge of ``clk``. Words still transfer for up to two edges after ``rst_n`` falls and are then lost, and no word transfers while the core is in reset. At power-up, ``hit_ready`` and ``evt_valid`` are undefined until just after the second rising edge of ``clk`` at which ``rst_n`` is low, so hold ``rst_n`` low with ``clk`` running before you rely on them. Hold ``trst_n`` low as well for at least three ``clk`` edges of that time, so that no memory BIST run starts at power-up.

After ``rst_n`` rises, the core leaves reset just after the third or fourth rising edge of ``clk`` and sweeps every SRAM in 256 cycles. ``hit_ready`` rises within 270 ``clk`` cycles of the rising edge of ``rst_n``, and a word may be sent in the first cycle that it is high. The candidate tables and seeds must then be configured again. You can assert either reset alone, in any cycle. The exact rules are in *Straubing-DRE interface*, sections Core reset and Test access port.

Test access
-----------

Scan
~~~~

Every core register is on one of 16 scan chains, balanced to within one flip-flop. In run r24 the 16 chains hold 9,579 flip-flops, 598 to 599 each. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. The scan flip-flop has only an inverted output, so some chains invert, and ``dre_scan_chains.txt`` gives the polarity of each flip-flop. The reset synchronizers and the TAP's registers are not on the chains. With ``test_mode`` high the core reset bypasses its synchronizer, so your patterns control ``rst_n`` directly. In functional use, hold ``scan_en`` and ``test_mode`` low.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 on ``tck``. Its instruction register has 4 bits and captures 0001, and Test-Logic-Reset loads IDCODE. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32-bit identification, 0x1D7E006F
   * - MBIST_RUN
     - 1000
     - 1-bit bypass register, starts memory BIST
   * - MBIST_STATUS
     - 1001
     - 16-bit status: done (bit 0), any fail (bit 1), context SRAM fails (bits 9:2), candidate SRAM fails (bits 15:10)
   * - BYPASS
     - 1111 and every other code
     - 1-bit bypass register, captures 0

All four copies return the same IDCODE, and ``tdo_en`` is high only in Shift-IR and Shift-DR, so you can chain the four TAPs or select one at a time.

Memory BIST
~~~~~~~~~~~

Each copy runs March C- on its 12 SRAMs at speed, started and read through its own TAP. ``clk`` must run at 909 ps for the whole run.

1. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
2. Load MBIST_RUN into the instruction register. The run starts at Update-IR, admission stops, and the queued events still leave.
3. Load MBIST_STATUS and capture its data register until done reads 1. A run ends in under 3,000 ``clk`` cycles, and done reaches the TAP two ``tck`` cycles later. You may stop ``tck`` in Run-Test/Idle while the run goes on, and the status then reads the run's result two ``tck`` cycles after ``tck`` runs again.
4. Check that every fail bit is 0.
5. Configure the candidate tables again, because the run leaves them and the contexts at zero. The seeds are kept.

Open items
----------

* The SRAM is the kit's ``fakeram_256x128``, which has a typical Liberty only and no layout. Every SRAM timing and power figure is an estimate, and the GDS holds empty SRAM cells.
* The timing models cover ``func`` only.

* Release 1.2 (run r24) is signed off: setup +4.8 ps at SS, hold +1.1 ps at FF, port skew 38.8 ps at SS against 45.45 ps, and the peak workload takes 61.56 mW at TT (estimate). It transfers every event word of a hit that cuts a packet short by edge 10, and its TAP reads a memory BIST run's result however ``tck`` ran during the run.
* Release 1.0 (run r15) is signed off with SIGNOFF PASS (28 checks, and 29 with the release checks): setup +4.6 ps at SS, hold +1.1 ps at FF, 61.52 mW (estimate). In it, a hit that cuts a configuration packet short and gives four event words transfers its last word at edge 11, one cycle over the 10-cycle bound. Its MBIST_STATUS keeps the result of an earlier run when ``tck`` is stopped for a whole run, and a TAP reset less than one ``clk`` cycle after MBIST_RUN takes effect cancels the run (*Straubing-DRE design review*, DR22 and DR23).
* Release 1.2's margins are thin: +4.8 ps of setup at SS on register paths into ``u_context.read_base``, +13.2 ps on the hit port, and +1.1 ps of hold at FF on scan paths. A later run of the layout is most likely to miss there.
