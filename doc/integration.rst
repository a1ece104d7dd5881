Straubing-DRE integration notes
===============================

Straubing-DRE is the rule dependency resolver of one match-engine cluster, and the processor places four copies of it. Each copy is a flat asap7 block with its own core clock domain, its own test access port and its own power bumps. It takes hits from the match engines adjacent on its west edge and sends events to the flow-action block farther east. The ports and their behaviour are specified in *Straubing-DRE interface*, and the structure, floorplan and grid in *Straubing-DRE plan*. These notes give what you need to place and connect the block.

No layout of the block has been built yet. Sizes below are plan estimates, and each section says what is still missing.

Views
-----

``make views`` at the root of the repository will build every view from a clean checkout. The target has no recipe yet.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Contents
     - State
   * - GDS
     - Layout of the block, macros merged
     - Not built yet
   * - LEF
     - Abstract with pins, supply pads and obstructions on M1 to M9
     - Not built yet
   * - Liberty
     - Timing model at the slow and fast corners, one file a corner
     - Not built yet
   * - Netlist
     - Verilog of the routed block, scan chains stitched
     - Not built yet
   * - SPEF
     - Parasitics of the routed block, one file a corner
     - Not built yet
   * - SDC
     - Constraints of each mode: ``func``, ``shift`` and ``mbist``, each read with the common file of budgets and crossings
     - Written
   * - Scan chain list
     - Order and polarity of every chain
     - Not built yet

Placement
---------

The block is a 2:1 rectangle, long east-west. The plan's estimate of the core is 290.9 x 145.5 um, and the outline is fixed at RTL freeze. The SRAM row lies along the north edge and the logic below it. The block uses every layer up to M9 (signals on M1 to M7, supply on M8 and M9), so no wire of the chip may cross it.

Place every copy in R0 or MX, which keep the hit pins on the west and the event pins on the east. Any placement must also bring each of the block's supply pads onto a chip bump of the same net (see `Supply`_).

Ports and budgets
-----------------

The budgets below are the delays outside the block, counted from the mean arrival of ``clk`` at the block's registers. The Liberty view carries the block's clock insertion delay, so your clock tree can balance the neighbours' registers against it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``hit_valid``, ``hit_data[63:0]``
     - West
     - ``clk``
     - Input, 365 ps after the clock
   * - ``hit_ready``
     - West
     - ``clk``
     - Output, 410 ps before the next clock
   * - ``evt_valid``, ``evt_data[63:0]``
     - East
     - ``clk``
     - Output, 455 ps before the next clock
   * - ``evt_ready``
     - East
     - ``clk``
     - Input, 410 ps after the clock
   * - ``tms``, ``tdi``
     - South
     - ``tck``
     - Input, 8 ns after the rising edge
   * - ``tdo``, ``tdo_en``
     - South
     - ``tck``
     - Output, 8 ns before the rising edge, launched on the falling edge
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - ``clk``
     - 20% of the clock period each way
   * - ``clk``, ``rst_n``
     - West
     -
     - Clock and asynchronous reset
   * - ``tck``, ``trst_n``
     - South
     -
     - Clock and asynchronous reset

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver, and every output with a 4 fF load. A weaker driver or a larger load uses up part of the budgets above.

Neighbours
~~~~~~~~~~

The 365 ps on the hit inputs assumes that the match engines abut the west edge and launch from registers close to it. The flow-action block may be farther away, because the event outputs leave 455 ps outside and come straight from the block's output buffer at the east edge, and ``evt_ready`` loads only the registers of that buffer.

Without back-pressure, every event word of a hit transfers within 10 ``clk`` cycles of the hit's transfer, which fits the flow-action block's window. An event carries the flow tag of its slot, so the flow-action block can drop events of a slot's earlier flow. The match engines must keep a word and its ``hit_valid`` until it transfers, and may send one word a cycle.

Clocks
------

``clk`` runs at 909 ps in functional use and memory BIST, and at 10 ns for scan shift. ``tck`` runs at 20 ns and is asynchronous to ``clk``. The two domains meet only through the block's own synchronizers, whose crossings are bounded in its constraints, so you need not balance ``tck`` against ``clk`` or time any path between them. Each copy takes its own ``clk``, and the four copies need no phase relation to one another.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 5 ``clk`` cycles
     - Both edges are synchronized to ``clk``, so the core reset starts and ends at ``clk`` edges. Words in flight are lost, seeds are cleared, and the tables and contexts are cleared by a sweep after release. The TAP and the memory BIST result are not changed.
   * - ``trst_n``
     - 1 ``tck`` cycle
     - Asynchronous reset of the TAP to Test-Logic-Reset. The core is not changed.

``hit_ready`` and ``evt_valid`` are gated by the reset synchronizer's registered output and change only just after a rising edge of ``clk``. Words still transfer for up to two edges after ``rst_n`` falls and are then lost, and no word transfers while the core is in reset. ``hit_ready`` rises within 270 ``clk`` cycles of the release of ``rst_n``, and a word may be sent in the first cycle that it is high. You can assert either reset alone, in any cycle, and the tables must be configured again after a core reset. The exact rules are in *Straubing-DRE interface*, sections Core reset and Test access port.

Supply
------

The supply enters only at VDD and VSS bumps. The block has no supply pins other than its landing pads on M9, which sit at the positions of a 50 um staggered array: rows 50 um apart, each row offset by 25 um from the next, and VDD and VSS alternating along each row. Every pad must have a bump of its own net above it, and the block must not be fed through a ring or through straps from outside. The pad positions will be in the LEF.

The block's static drop limit is 3% per net at 1.25 times its peak workload's power, which is 2.4% at that power. It counts the drop from the block's own bumps to its cells. The drops of the package and of anything between the supply and the bumps come on top of it, so the chip's budget must hold the block's share and those drops together.

The grid is sized for 2.2 W/mm2 over the core, about 93 mW a copy at the estimated outline. The twelve macros count 37.1 mW of that, which is an estimate from the SRAM's typical-only Liberty. The logic's power is not known yet, and no IR analysis has been run.

Scan
----

Every core register is on one of 16 scan chains, balanced to within one flip-flop. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. The chains are stitched after placement, so their length is not known yet. The scan flip-flop has only an inverted output, so some chains invert, and the chain list gives the polarity of each. In functional use, hold ``scan_en`` and ``test_mode`` low. The reset synchronizers and the TAP's registers are not on the chains. With ``test_mode`` high the core reset bypasses its synchronizer, so your patterns control ``rst_n`` directly.

Memory BIST
-----------

Each copy runs March C- on its 12 SRAMs at speed, started and read through its own TAP. ``clk`` must run at 909 ps for the whole run.

1. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
2. Load MBIST_RUN into the instruction register. The run starts at Update-IR, admission stops, and the queued events still leave.
3. Load MBIST_STATUS and capture its data register until done reads 1. A run ends in under 3,000 ``clk`` cycles, and done reaches the TAP two ``tck`` cycles later.
4. Check that every fail bit is 0.
5. Configure the candidate tables again, because the run leaves them and the contexts at zero. The seeds are kept.

The instruction codes, the IDCODE value and the status layout are in *Straubing-DRE interface*, sections Test access port and Memory BIST. All four copies return the same IDCODE, and ``tdo_en`` is high only while the TAP shifts, so you can chain the four TAPs or select one at a time.
