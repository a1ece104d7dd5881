Straubing-DRE design review
===========================

The plan of Straubing-DRE was checked against the statement of work before any design work, by working concrete cases through it step by step: area and pins against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below was shown by a failing case. The fixes are now part of *Straubing-DRE plan* and *Straubing-DRE interface*.

The last column names the bench run (by its plusargs) or the flow or sign-off check that covers the finding. A finding counts as covered only when that run exists and passes on the current RTL or layout. Until then the column says what the covering run must show. If you change the architecture, add the new findings here in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Six hits on slots 0, 4, 8, 12, 16 and 20 (all in bank 0) at edges 0 to 5 keep bank 0 read until edge 7, so no bank 0 write can issue before edge 8. With 8 write-back entries, each held two cycles after its write and reserved for the hits behind, a ninth entry is needed at edge 9 and admission stops. Random flows give six in a row on one bank about once in 1,000 hits, so the hit rate falls below 100%.
     - Serious
     - 16 entries, one write to each idle bank every cycle, the buffer looked up at READ so that an entry is freed at its write edge, and the two previous merge results forwarded at MERGE. A stall now needs 17 hits in a row on distinct slots of one bank.
     - ``+test=workload`` (100.00% over 10,240 random hits) and ``+test=bank``. From an empty buffer, the bank run sends 40 hits in a row on distinct slots of each bank, and 64 hits of which three in four go to that bank. It reads each hit's HASH edge from its event word and replays the buffer by the plan's rules (16 entries, one reserved at admission, a write to every bank that ISSUE does not read). A run fails when a hit enters HASH with more than 16 entries reserved, when a hit is held with fewer than 14 reserved, when a run of more than 16 hits has no hold, or when ``hit_ready`` is low while fewer than two words wait in the input buffer. Every hit's event is checked and every context is read back afterwards. The exact hold edge is not asserted. On the current RTL the first hold is at the 17th hit of a run, as the plan and *Straubing-DRE interface* state.
   * - DR2
     - At six ways each hit reserved 12 queue entries for 6 cycles, 72 against a queue of 64, so only five hits in six could enter (83%). Throughput must not change from 3 to 6 ways.
     - Serious
     - Up to three rule IDs of one hit and one bucket share an event word. A hit reserves four words, and the queue holds 32.
     - ``+test=workload`` at four ways. Four is also the largest way count that the floorplan allows, so no larger run exists.
   * - DR3
     - 10,000 hits with 100 chained buckets take 10,100 cycles and measure 99.0%, below the goal of 100 on a correct design. Configuration words and the sweep after reset lower the figure in the same way.
     - Minor
     - The measured phase of the workload run has hits only, no chained bucket and ``evt_ready`` high. The cost of a chain is asserted in a run of its own.
     - ``+test=workload`` (``hit_rate_pct`` 100.00) and ``+test=chain``, which asserts one extra cycle for each chained bucket.
   * - DR4
     - A record-write header and one data word arrive, then a hit. With packets framed by word count, the hit was taken as the second data word, a record made of the hit and the first data word was written and acknowledged, and later hits could fire a rule that was never configured. Two 64-bit data words also cannot carry a 128-bit record and a type field.
     - Serious
     - Every word carries its type. A record has 116 defined bits in two 62-bit payloads. A word of another type before a packet's last data word ends the packet with a cause 4 error and no write, and is then decoded on its own.
     - ``+test=config``: packets cut after each of their words by a hit and by a new header, with the cause 4 event and no write checked.
   * - DR5
     - With ``evt_ready`` low until 60 of 64 queue entries were taken, hits were refused but five record writes still entered, and the fifth acknowledgement found no entry. Nothing after admission can stall, so it was lost.
     - Minor
     - A configuration word that ends a packet, and every word in error, reserves one queue word at admission.
     - ``+test=backpressure``: ``evt_ready`` low for 200 to 900 cycles while hits, packets and errors arrive, every answer checked in order.
   * - DR6
     - ``rst_n`` falls 100 ps after edge N. ``hit_ready`` comes from a synchronously reset register and stays high, so at edge N+1 the match engine retires hit H while the input buffer is cleared. H is lost, and the port has taken a transfer while the logic behind it was in reset.
     - Serious
     - ``hit_ready`` and ``evt_valid`` are gated by the reset synchronizer's output, which falls with ``rst_n``. That path has its own bound of one cycle in the constraints, and the input and output buffers enter reset one edge after the rest of the core, so that no register behind a port is cleared before the gating is seen. Replaced by the fix of DR12.
     - ``+test=reset``: ``rst_n`` at phases 0.1 to 0.9 of the cycle in which a hit or an event transfers, with no transfer taken once the reset has acted. The one-cycle bound on the gating path is in the constraints and is judged by sign-off's timing.
   * - DR7
     - A BIST run has ended with ``u_cand_w2`` failing, and done has reached the TAP. A core reset 10 ns before the Capture-DR of MBIST_STATUS cleared done and the fail flags while the TAP's synchronized done was still high, so the TAP captured done with no failure.
     - Serious
     - Done and the fail flags are cleared only by the next start, never by ``rst_n``, and MBIST_STATUS reads them through the TAP's synchronizers (see DR22).
     - ``+test=mbist_fault``: a fault in ``u_cand_w2`` read back as 0x1003 with a core reset at each of 31 ``clk`` offsets around the status capture.
   * - DR8
     - At four ways the macro row needs 290.6 um and the core is 290.9 um wide, so the row fits only while synthesis gives at least 5,954 um2 of cells. At six ways 14 macros need 338 um, and 54% utilization gives a core about 326 um wide.
     - Serious
     - The plan states the four-way floor, and five or six ways are chosen only with a floorplan derived for them. The floorplan script fails when the row does not fit.
     - The floorplan script, which reports the row against the core and fails when it does not fit, and the floorplan check in CI (in run r03 the row fits with 7.8 um to spare).
   * - DR9
     - The kit's Liberty gives a clocked macro 2 x 1.345 pJ x 1.1 GHz + 0.13 mW = 3.09 mW, so twelve macros count 37.1 mW, 10% above the 33.6 mW that the first grid was sized for with the whole 2.4% spent. Setting ``power.macro_mw`` to 2.8 would add to the Liberty figure and count 5.9 mW a macro.
     - Serious
     - The grid is sized for the Liberty figure with a design target of 2.0%. ``power.macro_mw`` stays unset unless clock gating takes a macro below 2.8 mW.
     - Not yet covered. Needs sign-off's power and IR checks at the peak workload, fed only at the bumps, with ``macro_power_mw`` of at least 33.6.
   * - DR10
     - A lone hit whose four records all fired gave four events in one cycle at QUEUE (edge 7), presented at edges 8, 9, 10 and 11. The last missed the 10-cycle bound with no other traffic, and a chained bucket's events came later still. The flow-action block holds a packet for a fixed window, so a late event loses its action.
     - Serious
     - An empty queue is bypassed into OUT, so the first word is presented at edge 7. Three rule IDs share a word, so a bucket and its chained bucket need four words at most, presented at edges 7 to 10. No stage may be added between MERGE and OUT.
     - ``+test=chain``, which now counts transfer edges as DR11 requires.
   * - DR11
     - Four ways, idle block, ``evt_ready`` high. A hit transfers at edge 0, and every record of its bucket and of its chained bucket fires, which gives four words. The first word was loaded into OUT at edge 7, so the flow-action block could take it only at edge 8, and the last word transferred at edge 11. The plan counted the hit at its transfer but each event at its presentation, and the chain run checked the same presentation edges, so both showed 7 to 10.
     - Serious
     - Latency is counted from transfer to transfer. HASH takes a word straight from the port when the input buffer is empty, so the words are presented at edges 6 to 9 and transfer at edges 7 to 10. The decode, admission and hash of that word share the 517 ps input budget.
     - ``+test=chain``: every count of firing records (0 to 4) in a hit's own bucket is crossed with 0 to 4 in its chained bucket, and every word must be presented at its exact edge and transfer within 10 cycles of the hit's transfer. The fully firing case transfers at edges 7 to 10.
   * - DR12
     - ``rst_n`` falls in mid-traffic about 500 ps before a ``clk`` edge. The reset synchronizer's stages were cleared asynchronously, so ``hit_ready`` and ``evt_valid`` fell about 100 ps later. With 410 ps outside the block, the change reached the neighbours' registers at their sampling edge, where some could see the handshake high and others low. No maximum-delay bound can prevent this, because ``rst_n`` has no fixed phase to ``clk``.
     - Serious
     - Both edges of ``rst_n`` are synchronized. ``rst_n`` clears only the first of three stages, and the two clocked stages behind it give ``rst_n_sync``. The ports are gated from the registered ``rst_n_sync``, an ordinary ``clk`` path, and fall one edge before the core resets. The minimum length of ``rst_n`` is 5 cycles, and ``test_mode`` still bypasses the synchronizer.
     - ``+test=reset``: ``rst_n`` falls in mid-traffic at 11 phases of the cycle, and both ports are watched for any change between ``clk`` edges, for a transfer at edge 2, and for no transfer from edge 3 of the reset. Sign-off's timing covers the gating paths and its crossing check the synchronizer. ``+test=mbist`` holds a restarted BIST run to no words taken before it ends.
   * - DR13
     - ``evt_ready`` is low, the event queue holds 31 of 32 words and nothing is in flight. A record-write header is accepted, then a word of type 3. The plan had a word that ends a packet reserve one queue word, although it gives a cause 4 error and then its own cause 1 error, and a hit that ends a packet could give five words against a reservation of four. The RTL already gave the cause 4 error a slot of its own, so the fault was in the plan.
     - Minor
     - The cause 4 error takes its own slot and one-word reservation while the ending word waits at the head of the input buffer, which is then admitted with its own reservation. The interface gives the event order of a cut-short packet.
     - ``+test=queue_cut``: with ``evt_ready`` low, the queue is filled to every level from 26 to 36 words, and a record write is then cut after one or two words by a reserved word, a hit giving five words, an unknown opcode, a field 7 hit, a seed write and a new header. Every event must arrive in order once ``evt_ready`` rises.
   * - DR14
     - Memory BIST starts after traffic, with non-zero data in row 0. The engine raises the select with its first write of zeros, and the select fans out to about 1,600 multiplexer bits over the 290 um macro row. ``func`` held the select at 0 and ``mbist`` at 1 by case analysis, so only ``shift`` timed its switching, at 10 ns. A select that arrived late would lose that write, and the next read would fail a good macro. The return to functional access, which also follows the sweep after every core reset, was equally untimed.
     - Serious
     - ``func`` leaves the select free, so both switching directions and every path through the SRAM multiplexers are timed at 909 ps. ``mbist`` still holds it at 1.
     - The ``func`` constraints and sign-off's slack check in ``func`` at both corners.

Review of the hit transfer cycle
--------------------------------

The worst setup paths of run r05e started at the hit port and ended in the reservation count and the configuration registers, because admission, reservation and configuration were decoded from the port word in its transfer cycle. The transfer cycle was changed so that the port reaches only the input buffer, the H3 functions and the HASH registers, and every decode moved behind the HASH register (see *Straubing-DRE plan*, Pipeline). The changed plan and interface were reviewed in the same way as the first plan. The testbench checks below were written by someone other than the RTL's author.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR15
     - With ``evt_ready`` low, seed writes bring the reservation count to 26 with one more seed write in HASH. A hit with a chained bucket is admitted, then a second four-word hit one edge later. With an admission bound of 27 the count reaches 35 against a queue of 32, and events are lost. Every bench run passed with the bound at 20 and at 27, so no run checked the bound of 24.
     - Serious
     - No RTL change (the bound of 24 is correct). The bench sends two back-to-back four-word hits after filling the queue to every level from 20 to 36 words.
     - ``+test=queue_cut``, which fails with the bound at 25 or 27 and passes at 24.
   * - DR16
     - A seed write now costs no cycle. Its acknowledgement is presented at edge 6, and the word behind it is not delayed. A design in which a seed write costs a cycle again still passed every run.
     - Minor
     - The bench checks the acknowledgement's edges and a hit sent in the cycle after a seed write.
     - ``+test=config``, which fails when a seed write costs a cycle.
   * - DR17
     - *Straubing-DRE interface* gave two admission rules. One counted four words for the word ahead and four for itself beyond the queued and reserved words, and the other allowed a count of at most 24. With HASH empty and a count of 26 the first admits a hit and the design holds it.
     - Minor
     - The interface states the rule once, with what the count holds, what each word reserves and when it is added and released, and a worked example.
     - ``+test=queue_cut`` asserts the worked example (28 seed writes with ``evt_ready`` low, the 29th and 30th wait and ``hit_ready`` falls). A check of the count against ``hit_ready`` at every edge is not written.
   * - DR18
     - The plan said that admission comes from registers only. ``chain`` (from the candidate SRAMs' read data, about 250 um east) and the queue-room compare (from ``u_event.reserved`` at the east edge) reach ``take``, the input buffer's count, pointer and ready, and the hold multiplexers of the 88 HASH bits. Neither path had a budget.
     - Minor
     - The plan says so, and its timing budget table gives both paths (642 ps from ``rd_out``, 882 ps from ``u_event.reserved``, estimates).
     - Placement and global routing of the changed RTL in ``func`` (run r09); sign-off timing once it is routed.
   * - DR19
     - A hit that cuts a record-write packet short and gives four words transfers its last word at edge 11. The cause 4 event takes the ISSUE slot at edge 1, the hit issues at edge 2, and its words transfer at edges 8 to 11. This exceeds the 10-cycle bound of the statement of work. The design before the change behaved the same.
     - Minor
     - None in release 1.0, whose interface stated the case as the only one without contention that misses the bound. From release 1.1 on, such a hit is decoded at once and the empty slot ahead of it becomes the cause 4 event at READ, so no second ISSUE slot is needed (DR21 below).
     - ``+test=config`` asserts the cause 4 event at edge 6 and the hit's words at 7 to 10 for a four-word hit that cuts a packet after one and after two words, and fails on release 1.0's RTL (run r16).
   * - DR20
     - The change was described as leaving coverage and mutants unchanged before any coverage or mutant run had been made on it.
     - Minor
     - Sign-off's coverage and mutant checks were run on the changed RTL.
     - Sign-off of the sources (``--only lock,design,bench,coverage,mutants``) on the changed RTL.

Cut-packet change
-----------------

The change of release 1.1, which decodes a hit that cuts a packet short at once, was reviewed in the same way from the statement of work, the interface and the changed plan, before its RTL was written. The cut cases were worked through edge by edge: a cut after the header and after the first data word, back to back and after idle cycles, a nearly full queue with ``evt_ready`` low, a core reset in the cycle of the cut, a chained bucket behind the cutting hit and ahead of the packet, a cutting hit with field code 6 or 7, and a header that cuts a packet followed by a hit that cuts the new one. One fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR21
     - In an idle block, a record header transfers at edge 0, a hit that cuts its packet at edge 1, and a hit Y at edge 2. HASH takes no word at edge 2, because the plan held admission for a cycle after every cut, so Y enters HASH at edge 3 and its four words transfer 8 to 11 cycles after its own transfer. Admission at edge 2 reads a count without the cutting hit's five words, and taking Y could need at most 0 + 5 + 4 words. Release 1.0 behaved the same.
     - Minor
     - Behind a hit that cuts a packet short, HASH takes the next word at once while the count, as loaded at the edge before, is 23 or less (23 + 5 + 4 = 32). Behind a header or a word of type 3 that cuts a packet, the next word still waits for the second decode.
     - ``+test=config``: the hit behind a cutting hit presents its first word at edge 6 and transfers every word by edge 10, and the nearly full queue cases at fills of 20 to 27 words check every transfer edge against the bench's model of admission.

Memory BIST crossing
--------------------

Two faults of the crossing between the TAP and the memory BIST engine were found in the logic that releases 1.0 and 1.1 share, each with a failing bench case (run r20). They are mended in release 1.2 (see *Straubing-DRE plan*, Clocks, resets and modes). Sign-off's gate-level simulation of run r24 ran ``+test=tap``, ``+test=mbist`` and ``+test=mbist_fault`` on the synthesized and the final netlist, from three random power-up states and from all ones, and all passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR22
     - A run that starts and ends while ``tck`` is parked in Run-Test/Idle leaves MBIST_STATUS at the result of the run before, or of power-up. The TAP copied the fail flags when it saw the synchronized done rise and cleared them when it saw done fall, and a whole run can fall between two ``tck`` edges. A failing SRAM then reads as passed. When MBIST_RUN is loaded again during a run, done is high for one cycle, and a ``tck`` edge that catches it copied flags that the second start had already cleared.
     - Major
     - The TAP reads done and the fail flags as levels through their own synchronizers and shows the flags only while the synchronized done is high. The engine clears the flags one edge after done.
     - ``+test=mbist_fault`` (a failing run after a passing one with ``tck`` parked reads 0x1003), ``+test=mbist`` (the first run from power-up and a passing run after a failing one, both with ``tck`` parked), and the same ``+test=mbist`` from all-ones starts in ``scripts/bench.sh``.
   * - DR23
     - ``trst_n`` falling less than one ``clk`` cycle after the ``tck`` edge at which MBIST_RUN takes effect cancels the run, because it cleared the start level before ``u_start_sync`` sampled it. The tester then reads the earlier run's passing status.
     - Major
     - ``trst_n`` clears the start level through ``u_trst_sync``, at the third ``clk`` edge after it falls at the earliest.
     - ``+test=tap``: falls 5 to 890 ps after the edge, just after the next ``clk`` edge and after ``clk`` edges 1 to 28 each give a whole run, and falls ahead of the edge give none.
