Straubing-DRE plan
==================

Straubing-DRE resolves rule dependencies for one match-engine cluster of an application-identification processor. It takes one hit per cycle from the match engines, records the hit in the Bloom context of its flow, looks up the rules that the hit can trigger, checks each candidate rule against the flow's history, and sends an event for every rule that fires. Configuration packets arrive in-band on the hit stream. The processor carries four copies of the block.

The block is implemented flat in asap7 as one level, ``dre``, with the top module ``dre``. It runs at 1.1 GHz (909 ps) and holds about 50,000 standard cells and 12 ``fakeram_256x128`` SRAM macros. Everything visible at the ports and in the test access port's registers is specified in *Straubing-DRE interface*, and that document takes precedence wherever the two disagree. This plan gives the structure behind it and derives the main sizes and margins.

Figures in this plan are plan estimates unless they name the run that measured them (see *Straubing-DRE runs*). Figures that rest on the SRAM's Liberty, which has a typical view only, are estimates even after a run.

Function
--------

A hit word carries a flow slot, a hit ID, a field code and a field sequence. The block hashes the hit ID with three seeded H3 functions into three bit positions of the field's 32-bit segment of the flow's Bloom vector, and hashes the field and hit ID into a bucket index. It sets the three bits in the flow's context, and records the field's sequence as the field's first-seen stamp when the field is new in the flow.

The bucket is read from every candidate way at once. A record whose trigger tag equals the hit's field and hit ID is a candidate. It fires when every required hit of the record has its three bits set in the context after the hit's own update, and the required fields were first seen in the record's order. The fired rules of one hit and one bucket are packed three to an event word and sent on the event stream with the flow slot and the flow tag. A bucket can chain to one further bucket, which costs one extra read and one cycle of throughput.

Configuration packets write candidate records and hash seeds, and every packet is answered on the event stream in order with the events of the hits around it.

Sizes and formats
-----------------

``WAYS`` is the only sizing parameter. It is 4 for the first synthesis and can later be set from 3 to 6, with one candidate SRAM for each way. A way count above 4 needs a new floorplan first (see `Five or six ways`_). The bit layouts of the hit word, the event word, the context and the candidate record are given in *Straubing-DRE interface*, sections Hit stream words, Flow context, Candidate records and Event stream words.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Flow contexts
     - 1,024 slots of 256 bits, bank = slot[1:0], row = slot[9:2]
   * - Context SRAMs
     - 4 banks of two SRAMs, the low half holding context bits 127:0 and the high half bits 255:128
   * - Candidate SRAMs
     - ``WAYS`` SRAMs of 256 buckets, one 128-bit record a way (116 bits defined, 12 reserved)
   * - Write-back buffer
     - 16 entries of slot and context (derived in `Write-back buffer depth`_)
   * - Event queue
     - 32 event words (derived in `Admission and reservations`_)
   * - Input and output buffers
     - 2 words each
   * - Hash seeds
     - 3 position functions of 16 rows of 5 bits, and one bucket function of 19 rows of 8 bits (392 bits)

The context keeps six 32-bit segments (192 bits), six seen bits with 8-bit stamps (54 bits) and a 10-bit flow tag. The flow tag counts the flow starts in the slot and travels in every event, so that the flow-action block can drop events of a slot's earlier flow.

Pipeline
--------

A hit that transfers on the hit stream at clock edge 0 moves through the stages below, one stage a cycle. The edge column gives the rising edge of ``clk`` at which the stage's registers load, for a hit that finds the input buffer empty. In that case HASH takes the word straight from the port at its transfer edge, together with its three H3 positions and its bucket index, and nothing else is done with the word in that cycle. The word is decoded from the HASH register in the next cycle, which ends at the ISSUE edge. A word that HASH cannot take at once is written into the input buffer and goes on from there one or more edges later. Nothing stalls after ISSUE, because the SRAMs do not hold their read data. Flow control therefore happens at admission into HASH, which takes a word only when room is left for everything that a word of any type can produce (see `Admission and reservations`_).

The hit port reaches only the registers in the table below, all of which are placed by the west pins. The decision to admit a word into HASH comes from registers and from the chain read and never looks at the word that it admits. ``hit_valid`` therefore reaches the handshake registers only through the arrival and take gates, and ``hit_data`` reaches the HASH registers only through the head select and the H3 functions. Two inputs of that decision come from far off. ``chain`` is decoded from the candidate SRAMs' read data, and ``queue_room`` from the reservation count ``u_event.reserved`` at the east end. Both reach ``take`` and, through it, the input buffer's count, read pointer and ready and ``u_config.hash_valid``. ``chain`` also reaches the hold multiplexers of every HASH register. Both paths have their own budget (see `Timing budgets`_).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Loaded from the port
   * - ``u_input.buffer_word``
     - ``hit_data``, at the free entry in every cycle
   * - ``u_input.count``, ``u_input.write_pointer``, ``u_input.read_pointer``, ``u_input.hit_ready_q``
     - ``hit_valid``, through the arrival and the take
   * - ``u_config.hash_valid``
     - ``hit_valid``, through the take
   * - ``u_config.hash_type``, ``u_config.hash_word``
     - ``hit_data`` bits 63:62 and 61:0, through the head select
   * - ``u_config.hash_positions``, ``u_config.hash_bucket``
     - ``hit_data`` bits 60:58 and 15:0, through the head select and the H3 functions of ``u_hash``

.. list-table::
   :header-rows: 1
   :widths: 11 8 55 26

   * - Stage
     - Edge
     - Work in the cycle before the edge
     - Placed
   * - IN
     - 0
     - The word transfers. It is written into the two-entry input buffer when HASH does not take it, so that ``hit_ready`` comes from a register
     - West edge
   * - HASH
     - 0
     - Head select (port when the buffer is empty, else buffer), the three H3 positions and the bucket index. The word is loaded as it arrives, under an admission decided from registers and the chain read
     - West edge
   * - ISSUE
     - 1
     - Decode of the HASH word (type, packet state, errors, configuration), queue reservation, seed row write and record write, then port arbitration of every SRAM. Each SRAM samples its address and write pins at this edge
     - Beside each macro
   * - READ
     - 2
     - SRAM read data captured. Chain detection, and the write-back buffer lookup by slot
     - Below the macros
   * - MERGE
     - 3
     - Context source select, forward and merge, stamp and flow tag update. Tag compare of the records, which needs no context
     - Below the context banks
   * - SELECT
     - 4
     - Field selects and the bit selects of every required hit (48 at four ways)
     - Below the candidate macros
   * - JUDGE
     - 5
     - Bit reduction, stamp order check, fire vector
     - Below the candidate macros
   * - QUEUE
     - 6
     - Packing of fired rules into words, queue write, or bypass of an empty queue into OUT
     - East
   * - OUT
     - 6
     - Two-entry output buffer, so that ``evt_ready`` loads only local registers. The word transfers at edge 7 at the earliest
     - East edge

Latency
~~~~~~~

Latency is counted from the edge at which the hit transfers on the hit stream to the edge at which an event word transfers on the event stream, because the flow-action block's window closes on what it has taken, not on what it has been offered. The SRAMs sample their pins at edge 1 and give read data 218 ps later, which READ captures at edge 2. The context is merged at edge 3, the bit selects load at 4 and the fire vector at 5. At edge 6 the first word of the hit is written into OUT directly when the queue is empty, so ``evt_valid`` is high with it from edge 6, and it transfers at edge 7. The first event word therefore has a latency of 7 cycles.

A bucket gives at most two words, because at most six ways fire at three rules a word. A chained bucket is read one cycle behind the hit's own bucket (see `Chain read`_) and gives at most two more. OUT presents one word a cycle. In the worst case, with every record of a bucket and of its chained bucket firing and no other traffic, the words are therefore presented at edges 6, 7, 8 and 9 and transfer at edges 7, 8, 9 and 10. The bound of 10 cycles is met with no cycle to spare.

The bound holds for a hit that finds the input buffer empty while admission is open, which is always the case without contention. This includes a hit that cuts a packet short, whose cause 4 event travels in the empty slot ahead of it (see `Configuration ordering`_). Behind a chained bucket or a cut-short packet in continuous traffic, one word stays in the input buffer, and each later hit enters HASH one edge after its transfer until the traffic pauses. Because HASH takes its word from the port, only the head select and the hash of that word share the input budget, and the decode has the whole ISSUE cycle (see `Timing budgets`_). No stage may be added between MERGE and OUT, and a bucket is followed to one chained bucket at most. The chained bucket's own chain bits are ignored.

Hazards
-------

Context forwarding
~~~~~~~~~~~~~~~~~~

The context of a hit is read at ISSUE (edge 1) and merged at MERGE (edge 3), so up to two earlier hits of the same slot can be between its read and its merge. The write-back buffer is looked up by the hit's slot in the READ cycle and the result is registered at edge 2. MERGE then takes its source in this order:

1. the MERGE register itself, when it holds the same slot (the hit accepted one cycle earlier);
2. the merge result before that, held one more cycle, when it has the same slot (the hit accepted two cycles earlier, whose buffer write at edge 2 came too late for the lookup);
3. the write-back buffer entry found at READ;
4. the SRAM data captured at READ.

The MERGE register's slot and context are not reset. A core reset clears the flag that lets MERGE take the register as a source, the flag is held clear while the SRAMs are cleared (in the sweep after a core reset and in a memory BIST run), and the next merge sets it again. The first hit after a reset or a run therefore reads its context from the cleared SRAM, even on the slot merged last before (``+test=reset`` and ``+test=mbist``).

Only the first source is a one-cycle loop. It holds one 10-bit slot compare, the 256-bit select and the bit merge. Everything else that MERGE needs (the set-bit masks of the hit's three positions, the stamp value, the incremented flow tag) is prepared in earlier stages to keep that loop short. A flow-start hit clears the segments, seen bits and stamps, increments the flow tag, and then applies itself.

Write-back buffer
~~~~~~~~~~~~~~~~~

Each merge result is written into the write-back buffer one edge after MERGE, into the entry of its slot when there is one, else into a free entry. In every cycle, each context bank that ISSUE does not read takes one SRAM write of a dirty entry of that bank. The lookup is made at READ, so a read issued before a write has looked the buffer up by the write's edge. An entry can therefore be freed at the edge of its SRAM write, unless the slot was merged again in the meantime.

Write-back buffer depth
~~~~~~~~~~~~~~~~~~~~~~~

A hit reserves one buffer entry at admission. A bank that is read at every ISSUE edge cannot be written, so during a run of hits on one bank each hit of the run holds its own entry. Admission counts the entries in use and the hits in the pipeline that can still take one, as loaded at the edge before, and keeps two entries beyond them for the hit in HASH and the hit being taken, which the count does not hold yet. From an empty write-back buffer, HASH takes 16 hits in a row on distinct slots of one bank and holds the 17th. Dirty entries of the other banks drain at one write a bank in every cycle in which the bank is not read, so they hold entries only briefly. Runs of 17 in a row alone have a probability of (1/4)^16, about 2.3 x 10^-10 a hit. A burst that gives one bank most of the hits (for example 17 of 24) also fills the buffer. A cycle model of the buffer with uniform random slots gave about one held cycle per 10^6 hits, so the workload run measures 100% on most seeds and 99.98% or 99.99% on a few (see *Straubing-DRE interface*, Throughput and latency). An 8-entry buffer, by comparison, stops after about six in a row, which random traffic gives about once in 1,000 hits.

Chain read
~~~~~~~~~~

A bucket chains when any of its valid records has chain valid set, and the lowest such way's chain bucket is used. Chain detection is made in the READ cycle from the SRAM outputs, and the chain read takes the next ISSUE slot (edge 2). For that cycle the HASH register and the input buffer hold, so the word behind the hit issues one edge later. This is the one-cycle cost of a chained bucket. The chained records follow the hit's own records through SELECT and JUDGE one cycle behind, against the same merged context, with no second context update.

Because the word behind the hit is held, a chain read always takes the ISSUE slot ahead of it. A chain read into a bucket that the next word rewrites therefore reads the old record.

Configuration ordering
~~~~~~~~~~~~~~~~~~~~~~

Every word of the hit stream carries its type, so packet framing never depends on a word count. A record write is a header and two data words. The write uses the candidate SRAM's ISSUE slot of the last data word, so a hit behind the packet reads the new record and a hit ahead of it reads the old one. A seed write is a one-word packet. It is decoded from the HASH register like every other word and writes its seed row at its ISSUE edge, so the enables of the 392 seed registers come from a register. The word behind it is hashed in that same cycle, so the H3 functions read every seed row as it will stand after the edge, which is the output of the row's own enable multiplexer. The words behind a seed write are therefore hashed with the new row, and a seed write costs no cycle.

Every packet is answered by one event, after its write, in stream order with the events of the hits ahead of it, because the answer travels in the packet's own pipeline slot. A word of another type that arrives before a record write's last data word ends the packet with a cause 4 error and no write. A hit that does so is decoded at once, as if no packet were open, and leaves HASH at the next edge with its own slot. Its cause 4 error goes into the pipeline slot just ahead of it, which is always empty: it belongs to the record header, to the first data word, or to a cycle in which HASH waited for the hit, and none of these gives an event. At the edge at which the hit leaves HASH, READ loads that slot as an error with cause 4. Every empty slot that HASH issues while a packet is open carries the header's bits 57:0 in its word, and a record header's own slot carries its own bits, so READ only sets the cause bits. The cause 4 event therefore leaves ahead of the hit's events, and the hit keeps the latency of any other hit. A header or a word of type 3 that cuts a packet short is handled as in release 1.0: the error takes a pipeline slot of its own while the interrupting word stays in HASH, and the word is decoded on its own one cycle later. A header or a word of type 3 that cuts a packet short therefore keeps the words behind it in the input buffer for a cycle, and a hit does so only near a full queue (see `Admission and reservations`_). Only hits have a latency bound, and keeping the slower rule for the other words keeps the change to the routed layout small. Error causes and the acknowledgement layout are in *Straubing-DRE interface*, section Errors.

Admission and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot reserves queue words when it leaves HASH decoded, at its ISSUE edge. A hit reserves four words (two for its bucket and two for a chained bucket). The last word of a packet and any word in error reserve one, and a record header or a record's first data word reserves none. When a header or a word of type 3 cuts a packet short, the cause 4 error is a slot of its own with its own one-word reservation, and the word is decoded behind it with the reservation of its own kind. A hit that cuts a packet short reserves the cause 4 event's word together with its own words, at the edge at which it leaves HASH (five words), and the empty slot ahead of it releases that word at QUEUE one edge before the hit's own release. Every slot therefore produces at most the words that it reserved, so a packet cut short next to a full queue loses no event. A hit's queue reservation is held from its ISSUE edge until its words are written at QUEUE, at the fifth edge after ISSUE, or the sixth with a chained bucket. The reservation count also holds the words that wait in the queue.

HASH admits a word without looking at it, because the word may come straight from the port. Its type is known only a cycle later, so admission must leave room for the worst case. When HASH admits a word at an edge, neither that word nor the word then in HASH is in the count yet, and each can reserve up to four words. A word that cuts a packet needs five with its cause 4 event, but only a record header or a record's first data word can leave a packet open, and those reserve none. HASH therefore admits a word, of any type, only while the registered count is at most 32 - 2 x 4 = 24 and the write-back buffer has room for a hit (see `Write-back buffer depth`_). HASH also admits nothing while memory BIST holds admission, while a chain read holds HASH, or while HASH holds a header or a word of type 3 that cuts a packet for its second decode. At the edge at which a hit that cuts a packet leaves HASH, admission reads a count that does not hold the hit's five words yet, and the word taken then can reserve four more. HASH then admits a word only while the count is at most 23, because 23 + 5 + 4 = 32. Each of these conditions comes from a register or from the chain read, so ``hit_valid`` and ``hit_data`` never reach admission.

At one hit a cycle the count holds at most five hits (ISSUE to JUDGE), which is 5 x 4 = 20 words, so the rule leaves room for four more words in the queue. The word in HASH and the admitted word take at most eight, and the output buffer holds two more, so at most 30 words are in flight between admission and the port. The queue has 32, so reservations alone never hold a hit while ``evt_ready`` stays high. A hit can be held only by words that pile up in the queue when the hits give more than one word a cycle. QUEUE can write two words in a cycle and OUT takes one, so sustained back-pressure on the event stream reaches ``hit_ready`` through admission and the input buffer, and no word is lost. A configuration word is held by the same rule as a hit, so near a full queue it waits in the input buffer where a rule decoded by type would have admitted it. This costs cycles only while back-pressure or a full write-back buffer already holds the hits.

Throughput
~~~~~~~~~~

The block accepts one hit a cycle on random flows with ``evt_ready`` high and at most one rule firing a hit, which is the peak workload of the statement of work. The exceptions are listed in *Straubing-DRE interface*, section Throughput and latency. The throughput figure ``hit_rate_pct`` is measured over hits only, with no chained bucket, because a chain, a configuration word or the sweep after reset each costs a cycle on a correct design. The cost of a chain is checked by its own run.

Memories
--------

Every SRAM is a ``fakeram_256x128`` (256 words of 128 bits, one read or write port) inside the wrapper ``dre_sram``, which also holds the memory BIST input mux. The instances are ``u_ctx_b0_lo`` to ``u_ctx_b3_hi`` for the context banks and ``u_cand_w0`` to ``u_cand_w3`` for the candidate ways. The BIST buses and fail flags take them in the order ``ctx_b0_lo``, ``ctx_b0_hi`` and so on to ``ctx_b3_hi``, then the candidate ways from way 0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - SRAM
     - Read
     - Write
   * - Context bank, both halves
     - A hit's context, at ISSUE
     - A dirty write-back buffer entry, when ISSUE does not read the bank
   * - Candidate way
     - A hit's bucket or a chained bucket, at ISSUE
     - A record write, in the ISSUE slot of its last data word

The kit's model gives X on ``rd_out`` after an edge at which ``ce_in`` was low, so no logic may use read data outside the cycle after its read. The kit's model also merges new data into the old word on a write, so simulation uses the project's own model of the macro, which writes correctly.

After a core reset, an initialisation sweep writes zeros into all 256 words of every SRAM, with admission stopped until it ends. A memory BIST run waits until the pipeline is empty, takes every SRAM port, and ends with the same sweep.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 909 ps in ``func`` and ``mbist``, 10 ns in ``shift``
     - Core, memory BIST engine
   * - ``tck``
     - 20 ns
     - Test access port, asynchronous to ``clk``

The two clocks meet in four places:

- the BIST start level from the TAP into ``clk`` (``u_start_sync``);
- the done level and the twelve fail flags from the engine into ``tck`` (``u_done_sync`` and ``u_fail_sync``);
- ``trst_n`` into ``clk`` (``u_trst_sync``, built like the core reset synchronizer with one more stage), whose output clears the start level.

Each ``dre_sync`` is two flip-flops with nothing between them, and the constraints give every crossing a bound rather than a false path.

The start level is high from the ``tck`` edge at which MBIST_RUN takes effect until another instruction takes effect or the TAP is reset, so it lasts at least one ``tck`` cycle (22 ``clk`` cycles). A TAP reset reaches it through ``u_trst_sync``, whose first stage ``trst_n`` clears asynchronously and whose three further stages retime the clear, so the level is cleared at the third ``clk`` edge after ``trst_n`` falls at the earliest. ``u_start_sync`` has sampled it at the second edge, more than a cycle after it rose, however soon after the instruction the reset came. At power-up, ``trst_n`` must be low for three ``clk`` edges while ``rst_n`` is low, which the minimum of one ``tck`` cycle gives. The clear is released while the TAP is in Test-Logic-Reset, where the level's next state is 0, so its removal against ``tck`` is not timed.

The TAP reads done and the fail flags as levels, each through its own synchronizer, and shows the flags only while the synchronized done is high. No ``tck`` edge has to see a change of done, so a run that starts and ends while ``tck`` is stopped is read correctly two ``tck`` cycles after ``tck`` runs again. The engine sets done about 256 cycles after the last read that can set a fail flag, and clears the flags in the first drain cycle, one edge after it clears done at the start of the next run. A sample that still shows done high therefore holds that run's flags, even at the edge at which a second run starts.

Clock gates are ``dre_clock_gate`` instances of the kit's ICG, used on the wide registers that load under an enable (write-back buffer entries, event queue entries, the context and candidate read registers and the merge register). Their test enable is tied to ``scan_en``. The hash seed rows load under a plain enable instead, because the H3 functions read each row's next value from its enable multiplexer (see `Configuration ordering`_).

Clock trees
~~~~~~~~~~~

The ``clk`` tree is built after placement from BUFx12, whose wires are estimated on M5, and the clock nets are routed on M4 to M7. It serves about 9,600 registers and 12 SRAMs over the 304 x 148 um core. The registers sit in the logic band south of the macro row, and about half of them are behind 51 clock gates (the event queue's 32 entries, the context entries and the read, merge and candidate stages).

The skew target follows from three limits. Sign-off holds every register on a port path to within 30 ps of the mean arrival. The hold uncertainty is 8 ps, and the shortest register-to-register paths at FF are about 30 ps, so a skew above about 20 ps between neighbours needs hold buffers. Setup pays the full skew on the critical paths, which have no cycle to spare. The target is therefore an arrival spread at SS of at most 40 ps from the 1st to the 99th percentile of the registers, with every branch's mean within 15 ps of the register mean, measured on extracted parasitics by the project's clock report (scripts/clock_skew.tcl, one corner a session).

The tree is built in three steps.

1. The tree builder clusters up to 16 sinks within 40 um under each leaf buffer. The leaf nets must keep the clock pins within the kit's 60 ps at TT once routed, and a routed slew was about 1.5 times its placement estimate in run r08. Clusters of 30 sinks within 80 um left 1,030 routed clock pins over 60 ps in run r08. On run r10's placement, with placement estimates at TT and SS:

   .. list-table::
      :header-rows: 1

      * - Clusters
        - Clock pins over 40 ps at TT
        - Worst clock pin slew at TT
        - Register spread at SS, 1st to 99th percentile
      * - 20 sinks within 50 um
        - 127
        - 80.7 ps
        - 49.3 ps
      * - 16 sinks within 40 um
        - 26
        - 76.8 ps
        - 44.9 ps
      * - 12 sinks within 30 um
        - 7
        - 85.5 ps
        - 66.2 ps

   Clusters of 12 add a level of the tree in places, which widens the spread, so 16 within 40 um are used. The builder closes a few free leaves with sinks from both ends of the block. On run r11's placement two leaves spanned about 115 um, and the four context read registers at the far end of one of them routed at 62.3 ps at TT. A register more than 50 um from the median of its leaf's registers is therefore moved to the nearest other leaf of the same tree that drives fewer than 20 sinks (15 registers on run r11's placement).
2. The builder gives macros a tree of their own, which clocked the SRAMs about 170 ps ahead of the registers. The SRAM clock pins are therefore taken off the clock net before the tree is built and hung on the register tree after it. Each SRAM is driven through two buffers, the first on the net one level above the nearest free leaf buffer and the second in the channel beside the clock pin, which is at the north end of the macro, about 100 um from the logic.
3. Each gated branch and each SRAM branch is then brought to the mean register arrival at SS. An SRAM that arrives late has its first buffer moved up the tree one level at a time, and a branch that arrives early gets BUFx4 delay buffers in front of its clock gate or SRAM pin, as long as each buffer brings its mean closer to the target. A delay buffer adds about 27 ps in front of a clock gate and 45 ps in front of an SRAM.
4. An SRAM whose first buffer moves two levels up the tree can end with that buffer at the south edge of the core and a trunk of over 250 um to the second. In run r21 the 253 um trunk of ``sram_clkbuf_5`` (``u_ctx_b2_lo``) read 341 ps at the second buffer at SS once routed, over the kit's 320 ps, while the other trunks, of 100 to 214 um, read 72 to 136 ps. After global routing, the trunk stage (flow/trunk.tcl) therefore puts a repeater of the first buffer's cell halfway along every trunk longer than 230 um, below the macro row, legalizes it among the fixed cells and routes the two halves globally again. Detailed routing then routes them with every other net.

Release 1.0's routed tree misses the spread target. On run r15's final database the clock report reads, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register spread, 1st to 99th percentile
     - Register spread, first to last
     - Branch means against the register mean
   * - SS
     - 70.1 ps
     - 93.1 ps
     - 390.9 to 448.4 ps against 409.5 ps (-18.6 to +38.9 ps)
   * - FF
     - 40.6 ps
     - 50.6 ps
     - 248.1 to 276.1 ps against 258.3 ps

The earliest and the latest registers are both in write-back buffer entries (``u_context.gen_entry[15]`` at 379.5 ps and ``gen_entry[14]`` at 472.7 ps at SS), each of which is a gated branch of 256 registers. Step 3 balances a branch's mean only in steps of one delay buffer (about 27 ps) and never pulls a late branch earlier, and the spread inside the long entry branches stays as the builder left it. Those two effects set the figure, and about 6,000 hold buffers after the tree pay for it. Release 1.1 keeps the tree, since its ECO adds no register and no clock cell; it routes four leaf nets again, and on its final database (run r18) the same script reads 70.0 ps from the 1st to the 99th percentile at SS (93.1 ps first to last) and 40.6 ps at FF. Release 1.2's tree, built anew, reads 50.1 ps from the 1st to the 99th percentile at SS (70.6 ps first to last, from ``u_context.drain_select`` at 387.6 ps to ``u_mbist.group_mismatch_q`` at 458.2 ps, with gated branch means from 393.2 to 441.0 ps about a register mean of 415.5 ps) and 40.0 ps at FF on run r24's final database, so the target is still missed.

The ``tck`` tree is built the same way and serves only the TAP. The constraints are read again once the tree is built, so that the port budgets count from the mean clock arrival of the built tree.

Hold is repaired after the tree with a margin of 10 ps on placement estimates. A margin of 25 ps after the tree left 11,056 endpoints inside the margin, and the repair stopped after 64 buffers. Two groups of endpoints lost more than that between the tree and sign-off in run r13, and the tree stage's session gives them more margin, for its own hold repair only:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Extra margin
     - Reason (run r13)
   * - Registers behind the ``scan_in`` ports
     - 50 ps, as a minimum input delay of -50 ps
     - ``scan_in[0]`` into ``u_input.buffer_word[4]`` read +31.2 ps at SS after the tree and -14.4 ps at sign-off. The flow's session with both corners counts the port from a register clock about 20 ps later than sign-off's one-corner session does, and the placement estimate gave the port's wires 24 ps more delay than routing. The path keeps 515 ps of setup slack.
   * - SRAM inputs
     - 10 ps, as a hold uncertainty of 18 ps on the SRAM clock pins in place of 8
     - Of 1,656 SRAM input pins, 5% lost more than 21 ps of hold at FF from the tree to the routed extraction, mostly from the placement estimates of their long wires. ``u_cand_w0`` ``addr_in[5]`` read +13.1 ps after the tree and -1.0 ps at sign-off.

The later stages read the constraints again without these margins. Hold misses that appear with the routed wires are repaired by the eco stage (see `Repair after routing`_).

Resets
~~~~~~

Both edges of ``rst_n`` reach the core through the reset synchronizer ``u_reset_sync``, which has three stages. ``rst_n`` clears the first stage asynchronously, and the second and third stages sample it on ``clk``, so their output ``rst_n_sync`` comes from a register. It falls just after the second or third rising edge after ``rst_n`` falls, and rises just after the third or fourth rising edge after ``rst_n`` rises. Every core register resets synchronously from ``rst_n_sync``, because asap7's scan flip-flops have no asynchronous reset. ``rst_n`` has no input delay, so it must not reach a data pin, where it would be an unconstrained endpoint. In ``func`` and ``mbist`` it reaches only the asynchronous clear of the first stage. In ``shift``, ``test_mode`` selects ``rst_n`` itself as ``rst_n_sync``, so that scan patterns control the reset.

``hit_ready`` and ``evt_valid`` are gated by ``rst_n_sync``. They fall just after the edge at which ``rst_n_sync`` falls, one edge before the core registers reset, so no word transfers at the edge that clears the buffers behind the ports, and the input and output buffers reset with the rest of the core. The gating is an ordinary ``clk`` path, timed within the port budgets below. A reset that reached these ports asynchronously would change them at any point of the cycle, including the neighbours' sampling edge, and no maximum-delay bound can prevent that, because ``rst_n`` has no fixed phase to ``clk``.

For two or three edges after ``rst_n`` falls, until ``rst_n_sync`` falls, the block runs as usual. Words still transfer on both streams, and the hit words taken are lost at the core reset with everything else in flight. *Straubing-DRE interface*, section Core reset, gives the edges.

The specified minimum of ``rst_n`` is 5 ``clk`` cycles. The first edge after the fall can come too soon for the second stage to count, the second and third stages take two edges, and every core register is at its reset value by the fourth rising edge after the fall. The fifth edge is spare, so the core is in reset before ``rst_n`` rises. Registers behind clock gates need no extra edge, because ``rst_n_sync`` opens their gates from a register, in time for the same edge as the other registers.

``trst_n`` resets the TAP, ``u_done_sync`` and ``u_fail_sync`` asynchronously, and must be low for at least one ``tck`` cycle. It reaches the start level only through ``u_trst_sync`` (see `Clocks, resets and modes`_). The memory BIST done and fail flags are cleared by neither reset, only by the next start, so that a core reset during a status read cannot change the result. What each reset does alone is given in *Straubing-DRE interface*, sections Core reset and Test access port.

Modes
~~~~~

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
     - ``scan_en`` = 0, ``test_mode`` = 0, memory BIST select = 1
     - ``clk`` 909 ps, ``tck`` 20 ns

The memory BIST select leaves the engine through one buffer for each SRAM, ``u_mbist.g_ram[*].u_sel_buf``, whose outputs are the pins held at 1 in ``mbist``. The select is left free in ``func`` because it also switches there. It rises for the sweep after every core reset and for a BIST run, and falls when either ends. It switches at the same edge as the engine's SRAM enables, so the SRAMs sample the new select at the next edge, together with the first access on the new side of the multiplexers. Both directions, and every path through the multiplexers, are therefore timed at 909 ps in ``func``. Holding it at 1 in ``mbist`` keeps that mode to the engine's own accesses.

Design for test
---------------

Every core register is on one of 16 scan chains, balanced to within one flip-flop and stitched in placement order after global placement. Flip-flops are swapped for the kit's scan flip-flop after floorplanning. That cell has only an inverted output, so a chain can invert, and the chain list records the polarity of every chain for the shift simulation. The reset synchronizers, the two stages of each ``dre_sync`` and the TAP's registers on ``tck`` are left off the chains, and no chain ends on a synchronizer's first stage. With ``test_mode`` high the reset synchronizer is bypassed, so that scan patterns control the core reset.

Memory BIST runs March C- at speed on all SRAMs in parallel, with a comparator and a fail flag for each SRAM. A run reads or writes every word ten times (2,560 cycles), then sweeps the SRAMs (256 cycles), so it ends in under 3,000 cycles. It is started and read through the TAP, whose instructions and status layout are in *Straubing-DRE interface*, sections Test access port and Memory BIST.

Floorplan
---------

The macros take about three quarters of the cell and macro area, so they set the floorplan. They stand in one row along the north edge. Each pair is placed back to back, the west one in R0 and the east one in MY, so that both pin edges face outward into a vertical channel. ``rd_out`` is at the bottom of each pin edge, nearest the logic. From west to east, the pairs are context banks 0 to 3 and then candidate ways 0 and 1, and 2 and 3. The logic fills the band below the row in data-flow order, from the hit pins on the west edge to the event pins on the east edge. The memory BIST engine and the TAP sit at the middle of the south edge, beside the test pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``hit_valid``, ``hit_ready``, ``hit_data[63:0]``
   * - East
     - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
   * - South, middle
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

Outline
~~~~~~~

The neighbours set the outline, so it is fixed in numbers and does not follow the netlist. The die is a 2:1 rectangle, long east-west, with the core 4.32 um inside it on every side. It was sized for 54% utilization from the synthesized cells of the head RTL at the outline's freeze (commit ea5d7f6, run r07), with A_cells the standard-cell area and A_macros the macro area:

* core area = (A_cells + A_macros) / 0.54
* die area = (core height + 8.64 um) x (core width + 8.64 um), with die width = 2 x die height

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Value
     - Source
   * - A_macros
     - 12 x 16.72 x 84 = 16,854 um2
     - macro LEF
   * - A_cells
     - 7,369 um2 in 53,095 cells
     - synthesis of commit ea5d7f6 (run r07)
   * - Core area at 54%
     - 24,223 / 0.54 = 44,857 um2
     -
   * - Die at 2:1 for that core
     - 312.5 x 156.3 um
     -
   * - Die, on the row and site grid
     - 312.660 x 156.330 um, 48,878 um2
     - flow/floorplan.tcl
   * - Core
     - 304.020 x 147.690 um (547 rows of 0.27 um, 5,630 sites of 0.054 um), 53.95%
     - floorplan report, run r08
   * - Logic band below the row
     - 304.0 x 63.7 um, about 19,400 um2
     -

With the core height an exact number of rows and 8.64 um of margin, the die is exactly 2:1 for any row count, and 547 rows is the count closest to 54%. A later netlist moves only the utilization, which the floorplan check holds to within 2 points of 54%. The outline before run r08 was derived from the netlist at 54% with the core at 2:1, which made the die 1.94:1 (308.178 x 158.490 um at run r07).

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

Each ``fakeram_256x128`` is 16.72 um wide and 84 um tall and has its 267 signal pins on one edge in M4 (128 read data, 128 write data, 8 address, and the clock, chip enable and write enable). An interior channel carries the pins of two macros, 534 in all. A 14 um channel has about 900 vertical tracks on M3, M5 and M7 (388, 291 and 218), so each pin gets a track down to the logic with 60% of the tracks in use, before the straps and the hold buffers at the SRAM inputs. A narrower channel would leave too few tracks for both, so 14 um is kept. Each end of the row has a 10 um gap between the outer macro's pin edge and the core edge, for that macro's 267 pins.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Row element
     - Count
     - Width
   * - Macro pairs, 2 x 16.72 um
     - 6
     - 200.64 um
   * - Channels, 14 um
     - 5
     - 70.00 um
   * - Edge gaps, 10 um
     - 2
     - 20.00 um
   * - Row
     -
     - 290.64 um

The row fits only while the core is at least 290.64 um wide, that is, while (A_cells + A_macros) / 0.54 is at least 290.64^2 / 2. At four ways this gives a floor of A_cells = 290.64^2 x 0.27 - 16,854 = 5,954 um2. The estimate of 6,000 um2 clears it by less than 1%, so the floorplan script reports the row against the core and fails when the row does not fit. If synthesis comes in below the floor, the edge gaps can be narrowed to 7 um, where one macro's pins meet the same track density as in a channel. The row is then 284.64 um and the floor falls to about 5,020 um2.

Five or six ways
~~~~~~~~~~~~~~~~

A fifth way adds a thirteenth macro, which stands alone at the east end with a sixth channel, and a sixth way completes a seventh pair. The same formulas give:

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Ways
     - Macros
     - Row
     - Cell area the row needs at 54%
   * - 4
     - 12
     - 290.64 um
     - at least 5,954 um2
   * - 5
     - 13
     - 321.36 um
     - at least 9,625 um2
   * - 6
     - 14
     - 338.08 um
     - at least 11,198 um2

One more way adds one SRAM and one way of the verifier, which the plan expects to be far less than the 3,600 to 5,200 um2 of added cells that the row would need. At five or six ways the row is therefore wider than the core that 54% gives. Choose a way count above 4 only with a floorplan derived for it, for example with the candidate macros turned into a column at the east end.

Power grid
----------

The supply enters only at VDD and VSS bumps on a 50 um staggered array over the block. The rows are 50 um apart, each row is offset by 25 um from the next, and VDD and VSS alternate along each row, so each net has one bump in every 5,000 um2. A script places the bumps at the array positions as 16 um landing pads on M9. Each pad is drawn as four fingers of 1.6 um, 4 um apart, because the rules allow M9 no wider than 2 um (M9.W.5, broken by run r05's 16 um straps and pads). The IR analysis is fed only at the pads. The grid has these levels:

* M1 and M2 rails along the rows;
* M5 and M6 straps over the logic, and over each macro a macro grid that joins the SRAM's M4 supply rails from M5;
* M7, M8 and M9 straps over the whole block. M8 and M9 carry no signals.

Drop budget
~~~~~~~~~~~

The limit is a static drop of 3% per net at 1.25 times the peak workload's power. Static drop is linear in current, so the sign-off limit is 2.4% at the workload's own power, 16.8 mV at the typical corner's 0.7 V. The grid is designed for 2.0% (14.0 mV) to leave 0.4% for uneven current and the approximations below. The design target is split by level:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - Drop
   * - Bumps into M8 and M9
     - 0.7%
     - 4.9 mV
   * - M5 to M7
     - 0.5%
     - 3.5 mV
   * - Rails and their via stacks
     - 0.8%
     - 5.6 mV
   * - Design target
     - 2.0%
     - 14.0 mV

Every macro must count as active at no less than 2.8 mW. The kit's Liberty gives a clocked macro 1.345 pJ a clock edge and 0.13 mW of leakage, which is 2 x 1.345 pJ x 1.1 GHz + 0.13 mW = 3.09 mW. The twelve macros therefore count 37.1 mW, and the grid is sized for that figure. Sign-off adds ``power.macro_mw`` on top of the Liberty figure, so it is set only if clock gating takes a macro below 2.8 mW. The macro power is an estimate, because the Liberty is a typical view only.

The macro row draws 37.1 mW over 16,854 um2, which is 2.2 W/mm2 or a current density of j = 3.14 x 10^-6 A/um2 at 0.7 V. The derivation takes that density everywhere, so it holds while the logic draws no more than 2.2 W/mm2 over its band (about 39 mW at the estimated outline). The logic's power is not known until the first power report on the placed design, and the pitches are checked again then.

Grid pitches
~~~~~~~~~~~~

Sheet resistances are taken from the platform's layer resistances at each layer's minimum width. They are 0.46 ohm/sq on M5, 0.38 on M6 and 0.40 on M7. The platform gives M8 and M9 no value, and sign-off takes them as 10 ohm/um at 0.04 um, which is 0.40 ohm/sq. A mesh of straps of width w at pitch p (from one strap of a net to the next of the same net) acts as a sheet of R x p / w in the straps' direction.

*Bumps into M8 and M9.* Each bump of a net feeds 5,000 um2, taken as a circle of radius b = 39.9 um, and carries I = j x 5,000 um2 = 15.7 mA. The pad is taken as a circle of equal area, a = 9.0 um. The drop from the pad's edge to the edge of its area is

   dV = I x R_mesh / (2 pi) x (ln(b/a) - (1 - a^2/b^2) / 2) = I x R_mesh x 0.161

so 4.9 mV needs R_mesh of at most 1.94 ohm/sq, or p / w at most 4.8. Straps of 2.0 um at 9.6 um for each net give 4.85 mV. The M9 straps of one net stop short of the other net's pads. On M9 the flow draws four 1.6 um fingers of a net under each bump column and two of the other net halfway between columns. Sign-off measured a drop of 1.08% on run r05's 16 um M9 straps. With the fingers, sign-off of run r14e measured 1.113% on VDD and 1.380% on VSS at the workload's power (estimates).

*M5 to M7.* Each strap level is fed by the level above at the crossings, and a strap of width w collecting a stripe of its pitch p between feed points L apart drops j x R x (p / w) x L^2 / 8. M7 is fed by M8 every 9.6 um, M6 by M7 every 20 um and M5 by M6 every 8 um.

*Rails.* Each rail pair (M1 and M2, 0.018 um wide, 27.9 ohm/um together) feeds 0.54 um of row height and is fed by M5 at its pitch, through a stack of single vias from M2 to M5 (46.2 ohm). The rail drops j x 0.54 x 27.9 x p^2 / 8 and the stack j x 0.54 x p x 46.2.

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 17 19 12 12

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Fed every
     - Drop
     - Layer share
   * - M9, M8
     - V, H
     - 2.0 um
     - 9.6 um
     - bump pad
     - 4.85 mV
     - 42%
   * - M7
     - V
     - 0.544 um
     - 20 um
     - 9.6 um
     - 0.53 mV
     - 5.4%
   * - M6
     - H
     - 0.288 um
     - 8 um
     - 20 um
     - 1.66 mV
     - 7.2%
   * - M5
     - V
     - 0.216 um
     - 24 um
     - 8 um
     - 1.29 mV
     - 1.8%
   * - M1, M2 rails
     - H
     - 0.018 um
     - 0.54 um
     - 24 um
     - 3.41 mV
     -
   * - M2 to M5 stacks
     -
     -
     -
     - 24 um
     - 1.88 mV
     -
   * - Total
     -
     -
     -
     -
     - 13.6 mV
     -

The total is 13.6 mV, 1.95% of 0.7 V, within the 2.0% design target and 3.2 mV below the sign-off limit. M5 to M7 take 3.5 mV and the rails with their stacks 5.3 mV, matching the split. The layer share counts the straps of both nets. The rail level is given most of the budget so that M5, where the verifier routes, can be sparse. These pitches are the plan's target, derived without a layout. The grid that is built differs from them, as the power grid report of run r14e gives it:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Built
   * - M9
     - Four fingers of 1.6 um, 4 um apart, under each bump column, and two of the other net halfway between columns
   * - M8
     - 2.0 um, VDD and VSS alternating, each net every 7.2 um
   * - M7
     - Pairs of 0.416 um, 0.8 um apart, at the quarters of each macro, down the middle of each channel (7 um from the pins on either side) and at both core edges
   * - M6
     - 0.288 um, VDD and VSS alternating, each net every 5.4 um
   * - M5
     - Pairs of 0.216 um, 1.88 um apart, every 7.907 um, with one pair down the middle of each channel. Over each macro, 0.216 um straps every 8.36 um for each net join the SRAM's M4 rails

The M7 straps over the macros stay away from the SRAM pin edges, where the pins need every vertical track.

Via arrays between M6 and M7 and between M8 and M9 need a cut pitch wider than the grid generator's default to meet the rule deck's via spacing.

Timing budgets
--------------

The core clock is timed at the slow corner (SS, 0.63 V, 100 C) at 909 ps, and hold also at the fast corner. Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip variation on cells and nets, early and late. The SRAMs get a 10% derate instead, because their Liberty is a typical view only, and every SRAM figure below is an estimate for that reason. Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Path
     - Outside
     - Inside
   * - ``hit_valid``, ``hit_data`` to IN
     - 365 ps
     - 909 - 365 - 27 = 517 ps for the pin's wire and buffers, then the head select and the H3 functions into the HASH registers, and the arrival and take gates into the input buffer's count, pointers and ready and into ``u_config.hash_valid``. No decode, admission or reservation is in this path, so every register that it reaches is placed at the west edge
   * - HASH register to ISSUE
     -
     - 909 - 27 = 882 ps for the decode of the HASH word and its queue reservation into ``u_event.reserved`` at the east edge, the seed row enables and the H3 functions behind them into the HASH registers, and the decoded hit and record write into the SRAM pins
   * - ``hit_ready``
     - 410 ps
     - 909 - 410 - 27 = 472 ps from its register and from ``rst_n_sync``, through the reset gating, to the west pin
   * - ``evt_valid``, ``evt_data``
     - 455 ps
     - 909 - 455 - 27 = 427 ps from the OUT register at the east edge, and from ``rst_n_sync`` through the gating of ``evt_valid``
   * - ``evt_ready``
     - 410 ps
     - 472 ps, to the output buffer's registers only
   * - ``tms``, ``tdi``
     - 8 ns on ``tck``
     - 12 ns
   * - ``tdo``, ``tdo_en``
     - 8 ns on ``tck``
     - 2 ns from the falling edge of ``tck``, which launches them
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20% of the period
     - 80% of the period (8 ns in ``shift``)
   * - SRAM read, ``rd_out`` to READ
     - 
     - 218 ps clock to output, 240 ps with the derate, so 909 - 27 - 240 = 642 ps for logic, wire and setup (estimate)
   * - Chain read, ``rd_out`` to ``addr_in``
     -
     - 909 - 27 - 240 - 50 = 592 ps for chain detection, the pointer select and the ISSUE mux (estimate)
   * - Chain hold, ``rd_out`` to HASH and IN
     -
     - 909 - 27 - 240 = 642 ps for chain detection, then ``hash_hold``, ``admit`` and ``take`` into the hold multiplexers of the 88 HASH register bits and into the input buffer's count, read pointer and ready. The candidate macros' ``rd_out`` pins are about 200 to 290 um from the west edge of the core, so about 250 um of this is wire, and a late SRAM clock also comes off it (the SRAM clocks arrived at 392 to 432 ps at SS in run r05) (estimate)
   * - Queue room, ``u_event.reserved`` to HASH and IN
     -
     - 909 - 27 = 882 ps less the register's clock to output, for the compare with 24, then ``admit`` and ``take`` into ``u_config.hash_valid`` and the input buffer's count, read pointer and ready. The count is placed by QUEUE at the east end, so about 300 um of this is wire across the core
   * - SRAM inputs
     -
     - 50 ps setup and 50 ps hold at every corner. Each input needs at least 58 ps of delay beyond the clock skew to its macro, which takes hold buffers in the channels (estimate)

The one-cycle loop at MERGE gets the full 909 - 27 = 882 ps less its own flip-flop's clock to output and setup. The three SRAM paths out of ``rd_out`` are the tightest of the block, so only chain detection, followed by the pointer select or by the HASH hold and take, may stand between ``rd_out`` and a register or an SRAM pin. The chain hold also carries the longest wire of the three.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The routed clock and signal wires move arrival times by up to about 30 ps against the estimates before routing. In run r10, hold at FF went from +9.4 ps at global route to -23.1 ps on the routed extraction. Setup and slew are therefore repaired again on the extracted routed design.

The eco stage keeps every wire. It swaps to SLVT the drivers of clock nets whose sinks see more than 62 ps of slew at SS, which leaves about 5 ps below the kit's 60 ps at TT (TT read 64.1 ps where SS read 73.2 ps in run r10). It then swaps the cells of the setup paths under 5 ps at SS, except those whose outputs have less than 15 ps of hold slack. Hold is then repaired the other way. Each cell on a path with less than 3 ps of hold slack at FF goes one flavour slower (SLVT to LVT, LVT to RVT) if its outputs keep 30 ps of setup slack, and a cell whose swap costs setup is swapped back. On a scan shift path the launching register is the only cell. Last, the drivers of slew and capacitance misses go to SLVT. A swap keeps the footprint and the pins, and the stage fails if a net's pins have moved.

On run r11's routed database the hold swaps changed 432 cells in two rounds. The flow's timing in ``func`` on the eco stage's extraction, one corner a session, without and with them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup without
     - Setup with
     - Hold without
     - Hold with
   * - SS
     - +2.3 ps
     - +2.3 ps
     - +6.2 ps
     - +6.2 ps
   * - TT
     - +116.8 ps
     - +109.7 ps
     - -5.6 ps
     - +5.3 ps
   * - FF
     - +184.4 ps
     - +176.8 ps
     - -19.7 ps
     - -6.3 ps

The FF misses left are SRAM inputs whose cells are all RVT already, such as ``u_mbist.g_ram[8].bus_addr_q[5]`` into ``u_cand_w0`` (the SRAM's clock arrives 65 ps after the register's), and scan shift paths whose launching register is RVT. Each of them is a skew between two branches, so the stage then swaps clock buffers, which also keep their pins. For each path under 1 ps of hold slack at FF it tries, one buffer at a time, the buffers from the capturing register or SRAM up to the first cell that is not a buffer one flavour faster, and those of the launching register one flavour slower. A swap stays only if the endpoint gains, the worst hold slack and the number of hold paths under 1 ps get no worse, setup and its total negative slack get no worse, no setup path falls under 5 ps, and the register and SRAM clock pins that the buffer drives stay within 62 ps at SS or get no slower. Every register on a port path must also stay within 38 ps of the mean register arrival at SS, or get no further from it, because sign-off allows 45.45 ps there, and a path that earlier swaps of the round have taken to 1 ps is not tried again. Without these two rules, three swaps of run r21 slowed the branch above ``u_input.buffer_word`` for endpoints already mended, and those registers arrived 61.7 ps after the mean at SS. The 5 ps rule leaves room for the stage's session, which has both corners and the implementation constraints, where sign-off times one corner and one mode at a time; on run r23's eco database the two read register paths within 0.1 ps of each other. Without it, 37 swaps on run r11 took hold at FF to +1.1 ps but func setup at SS to -0.6 ps. With it, 35 swaps on run r11's database (a session of 17 minutes at 3 threads) gave, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup in func
     - Setup in mbist
     - Hold in func
   * - SS
     - +2.3 ps
     - +3.1 ps
     - +1.9 ps
   * - TT
     - +115.8 ps
     - +115.8 ps
     - +4.1 ps
   * - FF
     - +178.5 ps
     - +178.5 ps
     - +1.1 ps

Most of the swaps are leaf and branch buffers of the context entries' gated clocks (entries 1, 4 and 6 faster, and entries 0, 2, 5, 8, 10, 12 and 13 slower) and the SRAM branch of ``u_cand_w0`` (``sram_clkbuf_0_a`` and ``_b`` to SLVT).

Slew misses that appear with the routed wires need new cells, so slew is repaired at global route with a 30% margin, against 20% at placement and after the tree. In run r11 a net of 28 loads read 255.7 ps at global route, just under the 20% margin's 256 ps, and 334 ps once routed. The 30% margin took 315 buffers on 169 nets of run r11's tree.

Setup paths that stay under 5 ps after the threshold swaps, with every data cell at SLVT or held for hold, are then given time by the clock in the same way. The capturing branch's buffers go one flavour slower and the launching branch's one flavour faster, one buffer at a time; a port path has only its register's branch. A swap stays only if the endpoint gains, setup and its total negative slack get no worse, the worst hold slack stays at its value or at 1 ps if that is lower, no further hold path falls under 1 ps, and the clock pin slew and port register rules above hold. The port budgets count from the register clock pin nearest the mean arrival, which the SDC picks when it is read, so the stage reads its constraints after the route's parasitics, and reads the parasitics again for the port loads. Read before them, the pin was chosen on placement estimates: on run r23's eco database it arrived 45 ps after the extracted mean at SS, and the session read ``hit_data[1]`` into ``u_config.hash_bucket[5]`` at -20.0 ps where sign-off read -1.2 ps. Read after them, the session read -0.2 ps there. On run r24, six buffers of the ungated tree went one flavour slower (``clkbuf_leaf_92_clk_regs`` with ``clkbuf_3_4_0_clk_regs`` and ``clkbuf_2_2_0_clk_regs`` above it, ``clkbuf_leaf_84_clk_regs``, ``clkbuf_leaf_108_clk_regs`` and ``clkbuf_4_2__f_clk_regs``). Their registers are mostly in ``u_hash`` and ``u_config``, whose port registers arrived up to 37.5 ps before the mean at SS in run r23, and sign-off's worst hit port path at SS went from -1.2 ps in run r23 to +13.2 ps (``hit_data[1]`` into ``u_config.hash_positions[14]``).

A last hold pass follows the setup swaps. It takes only the hold paths left under 0 ps, lets no setup path fall under 3 ps, and holds the port registers within 43 ps of a mean taken afresh after each swap, since its swaps can move most registers at once. On run r24 the first pass left ``u_context.read_mask[16]`` into ``u_context.read_base[192]`` SI, a scan path between the ungated tree and the context read branch, at -0.4 ps: each of the six swaps on that path's branches that a probe session tried put a setup path under 5 ps or a second hold path under 1 ps. The last pass took ``clkbuf_regs_0_clk``, the root of the ungated tree, to RVT: that path to +1.6 ps, the worst hold at FF to +1.1 ps, the worst setup at SS to +4.8 ps (``u_context.issue_slot[5]`` into ``u_context.read_base[194]``), and sign-off's port skew at SS to 38.8 ps against 45.45 ps.

A hold stage that adds cells can be run after it (``make hold``), but it is not part of the flow yet. It repairs the remaining slew with a 5% margin and hold at SS, TT and FF with a 5 ps margin, on the eco stage's extraction, with the new nets estimated from placement. The new cells are legalized around the locked ones, and the changed nets lose their wires. The detailed router then routes those nets, with the guides of every kept net taken off. On run r11 the repair took hold at FF from -19.7 to +5.0 ps and the slew misses from 7 to 0 with 385 new cells on 721 nets, but the router twice ripped up a kept net whose pin it then found without an access point (DRT-1231), and after the second start it stayed at about 930 violations from its third iteration on. The stage is left out until its route converges, so the final database is the eco stage's.

RTL freeze
----------

The RTL is frozen at commit 197a641 with ``WAYS`` = 4. Synthesis of the frozen RTL gave 52,221 standard cells and 7,279 um2 of cell area, and 54% utilization then gave a core of 298.944 x 149.580 um and a die of 307.584 x 158.220 um. From run r08 on, the outline is fixed in numbers (see `Outline`_). The way count was chosen at the first synthesis, as recorded in run r01.

A first freeze at commit 6273822 (51,456 cells, core 298.458 x 149.310 um) was followed by four changes, each named with its reason in its commit: the fixes of review cases 1 and 2 and of the restarted memory BIST run's early ``hit_ready`` (see *Straubing-DRE design review*), and two changes that the clock tree's timing report asked for, which took the seed rows off their clock gates and decode a seed write from the input buffer only. Later RTL changes need a reason from a report, a review or a failing test, named in the commit. Coverage runs in CI from the freeze on.

The first change after the freeze came from the func timing report of run r04 at global route, which put the worst setup path at -102.4 ps from the hit port through the admission decode into the input buffer's ready and count registers. Commit c72b0af therefore decodes room, admission and the reservation flat from the head word. Synthesis of that commit gives 52,201 standard cells and 7,276.0 um2 at the floorplan (run r05), which leaves the core and die unchanged at 53.96% utilization.

Two more changes follow from the func timing of run r05 at SS on extracted parasitics after routing. The memory BIST engine's select, enables, address and write data came from one register each, so that the select reached the 1,656 multiplexers in front of all twelve SRAMs through a single buffer tree (-169.8 ps into ``u_ctx_b1_hi.u_macro/wd_in[83]``). Each SRAM now has its own copy of these registers in ``u_mbist.g_ram[*]``, kept apart in synthesis by the flow's hook (flow/synth_keep.tcl), and each copy drives its SRAM's multiplexers through its own buffer ``u_mbist.g_ram[*].u_sel_buf``, whose output is the pin held at 1 in ``mbist``. Synthesis with this change and an AND-OR select of the reservation counter's three sums gave 53,092 standard cells and 7,369.4 um2 at the floorplan, and 54% utilization then gave a core of 299.538 x 149.850 um (53.97%) in place of 298.944 x 149.580 um (run r06, to placement). The AND-OR select was taken out again, since the reservation path still ended in one shared sum and missed setup by 11.8 ps after placement repair. Synthesis without it (commit ea5d7f6, run r07) gave 53,107 standard cells, and the flow derives from it at 54% the core of 299.538 x 149.850 um (53.97%) and the die of 308.178 x 158.490 um, which replace the outline above from run r07 on.

A further change follows from the sign-off of run r05e at SS, whose worst setup path (-152.1 ps) ran from ``hit_data[53]`` through the admission decode into ``u_event.reserved[5]``, ahead of the hit port's paths into ``u_input.count`` and the configuration registers. HASH now loads the word as it arrives and decodes it a cycle later, and admission is decided from registers and the chain read (see `Pipeline`_ and `Admission and reservations`_), so the port reaches only registers at the west edge. Synthesis of this change (commit 2d3b47e) gave 53,011 standard cells in runs r09 and r10 and 52,999 in run r14e, at 53.91% utilization in the fixed outline.

Cut-packet ECO
--------------

The change that decodes a hit that cuts a packet short at once (see `Configuration ordering`_ and `Admission and reservations`_) was first built as an ECO on release 1.0's routed database, as release 1.1, which was signed off but never released. Release 1.2 carries the change in its RTL and is laid out anew, so the ECO's scripts and patches in ``eco/`` and its configuration ``signoff/dre_eco.toml`` are outside the build and CI. They run at commit 5cccdd8, where ``make signoff-eco`` rebuilds release 1.1 on release 1.0's final database. The rest of this section describes that ECO. The RTL change is a patch to a copy of the sources, and the gate change is written by hand from it (eco/cut_hit.tcl), because synthesis of the patched RTL gives a different netlist throughout. Sign-off's equivalence check proves the gate change against the synthesis of the patched copy.

The gate change has these parts:

- a decode state for every load of the packet state registers but the scan chain, idle while a hit cuts a packet. Each bit is one AND-OR gate of the state bit and the valid hit in HASH, so the decode's paths into the write-back buffer and the SRAM pins gain one gate;
- the cut signal itself, from the HASH registers, which turns the empty slot at READ into the cause 4 event (the kind and the cause bits of the READ registers), adds one to the reservation count through an incrementer after its next value, and gates admission with a count of 23 or less;
- the header select of the slot word's bits 57:0, which also takes the header while the decode state is PACKET_LOW.

No register, clock cell or port is added, and no cell is removed or moved. The targets of the change, held as goals by its sign-off configuration, are at most 40 cells added, none removed or moved, and at most 120 nets routed again. Run r18 met them: 32 cells added, none removed or moved, 120 nets routed again. The fill is taken out before the new cells are legalized and put back after routing. Sign-off's frozen check does not count fill cells as changed, so its configuration lists no exception for them (run r17).

The changed nets are routed in a session of their own that reads the change stage's DEF and holds every other wire as special wiring (eco/route.tcl). The global router then sees those wires as blockages and plans only the listed nets, and the detailed router can neither move nor rip them up. Kept nets with a wire on M1 or V1 over a new cell, or on M2 across the span in x of one of its signal pins, lose it and are routed with the changed nets, since such a wire shorts the new cell's pins or takes a track that reaches them. An M2 wire over a new cell that crosses no pin's span stays held (3 of the 65 nets over the new cells in run r17). The detailed router does not hold its wires to the corner spacing of M2 and M3 against special wiring, so the route runs in rounds: a held net that a violation of a routed net names, by the router or by an own check of corner spacing, is shown to the router in the next round as ordinary wires without guides, which it holds its wires to but does not move; a shown net that a router violation still names is freed and routed again. The route starts from the decisions of the rounds of runs r17 and r18 (eco/route_seed.txt: 210 nets shown, one scan enable net freed after DRT-1231), so that a rebuild needs as few rounds as the change allows. The routed wires are written into the change stage's database and read back step by step (eco/splice.tcl), and the release's own eco stage (threshold swaps) and finishing stage then run on the result, in the ECO's build folder.

Five routes of run r16 that kept the other nets' wires as ordinary wires did not converge: the router reroutes neighbouring wires, and kept wires without guides it can only leave where they are, while the global router had planned every net afresh, so it stopped at 420 to 11,041 violations. Run r17 gives the figures of the route among held wires.

