Run r20: memory BIST crossing tests on the unmended RTL
=======================================================

Run r20 is ``scripts/bench.sh`` on the commit that adds the memory BIST crossing tests, whose RTL is that of commit 52a39fb, before the crossing was mended. It shows the two faults of the crossing between the TAP and the memory BIST engine that release 1.0 and release 1.1 share.

The first fault is a stale MBIST_STATUS. The TAP copied the fail flags only when it saw the synchronized done rise, and cleared its copy only when it saw done fall, both on ``tck`` edges. A run lowers done at its start and raises it about 2,830 ``clk`` cycles later, so with ``tck`` parked in Run-Test/Idle for the whole run the TAP sees neither edge and keeps the result of the run before, or of power-up. The second fault is a start that a TAP reset cancels. ``trst_n`` cleared the start level asynchronously, and a level that falls before the next ``clk`` edge is never sampled by ``u_start_sync``.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Expected
   * - ``+test=mbist_fault``, stuck bit from 5,000 ns
     - A passing run with ``tck`` running, then the stuck bit in ``u_cand_w2``, MBIST_STATUS and MBIST_RUN loaded, and ``tck`` parked from the edge that leaves Update-IR until 3,300 cycles later
     - 0x1003
   * - ``+test=mbist``, stuck bit until 8,000 ns
     - ``tck`` idle from power-up, and no run for 3,300 cycles after ``rst_n``. Then the first run with the stuck bit and ``tck`` parked, and a passing run with ``tck`` parked after the stuck bit has gone
     - 0x1003, then 0x0001
   * - The same, with ``+verilator+rand+reset+1`` (a run of ``scripts/bench.sh`` only)
     - Every register at one from power-up, so that the engine's done and fail flags start high
     - 0x1003, then 0x0001
   * - ``+test=tap``
     - A passing run first. Then MBIST_RUN takes effect 10 ps after a ``clk`` edge, and ``trst_n`` falls 5 ns and 5 ps before that edge, 5, 100, 300, 500, 700 and 890 ps after it, 5 ps after the next ``clk`` edge, and 0.3 of a cycle after ``clk`` edges 1, 2, 11 to 15, 22 to 26 and 28, each time for 20 ns. MBIST_STATUS is read during the run and after it
     - no run for the two falls ahead of the edge, a whole run (``hit_ready`` low for a run's length, 0x0000 during it, 0x0001 after it) for every other

Result
------

Four of the fourteen runs fail, and every other check in them passes::

  bench: test=tap,seed=7                          FAIL    1.22 s
  ERROR tap: trst_n 0.005 ns after MBIST_RUN takes effect, 0 clk edges between: MBIST_STATUS 0001 during the run, expected 0000
  ERROR tap: trst_n 0.005 ns after MBIST_RUN takes effect, 0 clk edges between: admission held 0 cycles, expected a whole run
  bench: test=mbist,seed=8,sram_fault=u_cand_w2,sram_fault_until_ns=8000 FAIL    1.08 s
  ERROR mbist: passing run after a failing run: MBIST_STATUS 1003, expected 0001
  bench: test=mbist_fault,seed=9,sram_fault=u_cand_w2,sram_fault_from_ns=5000 FAIL    0.59 s
  ERROR mbist_fault: failing run after a passing run: MBIST_STATUS 0001, expected 1003
  bench: test=mbist,seed=8,sram_fault=u_cand_w2,sram_fault_until_ns=8000,verilator+rand+reset+1 FAIL    1.69 s
  ERROR mbist: first run from power-up: MBIST_STATUS 3fff, expected 1003
  ERROR mbist: passing run after a failing run: MBIST_STATUS 3fff, expected 0001
  bench: 4 of 14 runs failed, 0 open, 7.3 s in all

In ``+test=tap`` the same pair of errors is printed for the falls 5, 100, 300, 500, 700 and 890 ps after the edge (12 errors): none of them gave a run, and the status read during the run returned the last run's 0x0001. A fall 5 ps after the next ``clk`` edge or later gave a whole run, and the two falls ahead of the edge gave none, as specified. The copy of release 1.1's sources that the ECO chain writes fails in the same four runs.

What the tests do not show
--------------------------

The power-up form fails only when the engine's done starts high. That happens in the all-ones run and in sign-off's gatesim from random and all-ones starts, but not in the twelve runs of ``design.json`` under Verilator's default start of zeros. The ``trst_n`` sweep uses one phase between the two clocks, in a simulation without delays, so it does not exercise metastability. The fault window of the SRAM model is set in absolute times (5,000 and 8,000 ns), and the bench fails if a test overruns them.
