Run r26: sign-off with the bench case of run r25
================================================

Run r26 is ``make signoff`` at commit b5e8c67 in a fresh clone, with ``build`` linked to an empty folder and an empty HOME, from 05:39 to 08:38 UTC (2 h 59 min, own checks included). Commit b5e8c67 changes only ``tb/dre_tb.sv`` against release 1.2 (commit c938e5b): the case of run r25 in ``+test=reset`` and ``+test=mbist``. The flow's inputs are release 1.2's, so the run lays out release 1.2 again and signs it off with the new bench, gate-level simulation included. Later commits change only documents and records.

Result
------

Sign-off (``signoff run signoff/dre.toml``, without ``--record``)::

  PASS  slack        69 of 69 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Gate-level simulation ran every run of ``design.json``, ``+test=reset`` and ``+test=mbist`` with the new case among them, on the synthesized and on the final netlist, from three random starts and from all ones, and every run passed::

  synth/test=reset,seed=6 | passes from seed1, seed2, seed3, ones
  synth/test=mbist,seed=8,sram_fault=u_cand_w2,sram_fault_until_ns=8000 | passes from seed1, seed2, seed3, ones
  final/test=reset,seed=6 | passes from seed1, seed2, seed3, ones
  final/test=mbist,seed=8,sram_fault=u_cand_w2,sram_fault_until_ns=8000 | passes from seed1, seed2, seed3, ones

Figures, each equal to run r24's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r26
   * - Setup WNS at SS, func and mbist
     - +4.8 ps, ``u_context.issue_slot[5]`` into ``u_context.read_base[194]``
   * - Hold WNS at FF
     - +1.1 ps (+4.0 ps at TT, +6.3 ps at SS)
   * - Port skew at SS
     - 38.8 ps (at most 45.45), 0 of 384 port registers over
   * - Clock pin slew at TT
     - 55.1 ps (at most 60), 0 of 9,678 pins over
   * - Power at TT, workload (estimate)
     - 61.56 mW, 38.33 mW in the SRAMs
   * - Drop (estimate)
     - 1.090% on VDD, 1.133% on VSS (at most 2.4%)
   * - Routing and DRC
     - 0 router violations, 0 opens, 0 shorts; 0 DRC violations of 258 rules
   * - Coverage and mutants
     - 100% of lines, 99.29% of branches; 30 of 30, 20 of 20

Detailed routing: 27,458 violations after the first iteration, then 4,919, 4,193, 72, 11, 11 and 0 after the seventh, as in run r24; 101 min at 11 threads (run r24: 71 min), peak 32.7 GB.

Own checks on the final database: ``xcheck: PASS on rtl`` and ``xcheck: PASS on 6_final``, ``scan: PASS on 6_final`` (16 chains of 598 and 599 flip-flops, 0 errors), and ``vt: PASS: SLVT is 4.97% of standard cells, limit 35%``.

.. image:: img/r26_eco.png
   :alt: Routed layout after the eco stage, the same as run r24's picture

Not run: ``--record`` (runs/signoff.csv keeps run r24's rows, against which the record check compared 19 figures), ``--release``, and ``make views``. The final database was not compared byte for byte with run r24's, whose build folder is no longer on this machine.
