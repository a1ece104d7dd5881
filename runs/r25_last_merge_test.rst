Run r25: the slot merged last before a core reset or a memory BIST run
======================================================================

Run r25 is ``scripts/bench.sh`` on a copy of commit b5e8c67 with one line of ``rtl/dre_context.sv`` changed, and on the commit as it is. It shows that the bench case added in that commit sees, at the ports of ``dre``, a fault that every earlier bench run passed.

The fault
---------

``merge_live`` says whether MERGE may take the MERGE register as the source of a hit on the same slot (*Straubing-DRE plan*, Context forwarding). The register's slot and context are not reset. The fault changes the flag's next state::

  as designed:  merge_live <= !clear && (merge_live || read_valid);
  fault:        merge_live <= !clear || (merge_live || read_valid);

With the fault the flag rises at the first edge after the sweep that follows a core reset, before any merge, and a memory BIST run no longer clears it. The first hit after a reset or a run on the slot merged last before it then takes the register's old context instead of the cleared SRAM word. The fourteen runs of ``scripts/bench.sh`` at commit 9fb7d20 all passed with the fault: no run put the first hit after a reset or a run on that slot.

Test
----

The task ``last_merge_cleared`` in ``tb/dre_tb.sv`` runs once at the end of ``+test=reset`` (a core reset) and once near the end of ``+test=mbist`` (a passing BIST run), so in runs 6, 8 and 14 of ``scripts/bench.sh``.

1. Random seeds and probe records, then three or more flow-start hits on one random slot, until the model's flow tag of the slot is not zero, and two more hits on it. Nothing else is merged before the reset or run.
2. A core reset and new seeds and records, or a BIST run and the records written again (the seeds are kept).
3. Three probe hits on that slot, the first hits after the reset or run. Each fires its tag's first record, whose event word carries the flow tag. The scoreboard compares every event word with the model, which gives the slot's context as zero. The task fails if the three hits give fewer than three event words.

Result
------

With the fault, three runs fail, each in the new case and nowhere else::

  bench: test=reset,seed=6                        FAIL    0.26 s
  [12570] ERROR reset: event mismatch for word 6663 accepted at edge 12563: expected 16c40000000001e7 (fired n=1 slot=433 tag=0 rules=1e7,0,0), seen 16c40300000001e7 (fired n=1 slot=433 tag=3 rules=1e7,0,0)
  bench: test=mbist,seed=8,sram_fault=u_cand_w2,sram_fault_until_ns=8000 FAIL    1.15 s
  [140640] ERROR mbist: event mismatch for word 3786 accepted at edge 140633: expected 1e3000000000074d (fired n=1 slot=908 tag=0 rules=74d,0,0), seen 2e3003000080074d (fired n=2 slot=908 tag=3 rules=74d,800,0)
  bench: test=mbist,seed=8,sram_fault=u_cand_w2,sram_fault_until_ns=8000,verilator+rand+reset+1 FAIL    1.13 s
  bench: 3 of 14 runs failed, 0 open, 5.6 s in all

The reset run gives three errors, one for each probe hit, each with the old flow tag 3. Each BIST run gives four: the three probe hits, of which the third also fires a record that only the old history satisfies (rule 800), and one later hit on the slot in the traffic after the runs.

On commit b5e8c67 as it is, all fourteen runs pass (5.5 s), and ``make signoff-quick`` gives PASS for lock, design, bench (the twelve runs of ``design.json``), coverage (100% of lines, 99.29% of branches) and mutants (30 of 30, 20 of 20).

The guard on the number of event words was seen to fail once: with the records not written again after the BIST run, run 8 fails with ``memory BIST run: 0 event words checked for three hits on slot 908``.

What the test does not show
---------------------------

Each run tries one slot, drawn from its seed, and one kind of clear. This record runs the case on the RTL. Sign-off's gatesim in run r26 ran it on the synthesized and the final netlist, from three random starts and from all ones, and it passed.
