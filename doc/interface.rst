Straubing-DRE interface
=======================

Straubing-DRE takes hit words from a match-engine cluster on a 64-bit valid/ready stream, keeps a Bloom context for each of 1,024 flows, and sends an event word on a second 64-bit stream for every group of rules that fires. Configuration packets travel in-band on the hit stream and are acknowledged on the event stream. This document specifies everything that can be seen at the ports and in the test access port's registers. It is the reference for the testbench and the reference model.

All sizes below are for the default build, ``WAYS = 4``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hit_valid``
     - in
     - 1
     - ``clk``
     - Hit stream word valid
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - Hit stream ready, driven from a register and gated by the core reset
   * - ``hit_data``
     - in
     - 64
     - ``clk``
     - Hit or configuration word
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - Event word valid, gated by the core reset
   * - ``evt_ready``
     - in
     - 1
     - ``clk``
     - Event stream ready
   * - ``evt_data``
     - out
     - 64
     - ``clk``
     - Event word
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 20 ns, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - Test logic reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck``
     - TAP data out and its enable, launched on the falling edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the core reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``
     - Scan chain inputs and outputs

On both streams a word transfers at a rising edge of ``clk`` at which valid and ready are both high. The sender must hold a word and its valid until it transfers. ``hit_ready`` does not depend on ``hit_valid`` in the same cycle, and ``evt_valid`` does not depend on ``evt_ready`` in the same cycle.

In functional use ``scan_en`` and ``test_mode`` are held low, and ``scan_in`` is ignored.

Hit stream words
----------------

Every word carries its type in bits 63:62.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Meaning
   * - hit
     - 0
     - A hit from a match engine
   * - configuration header
     - 1
     - First word of a configuration packet
   * - configuration data
     - 2
     - Payload word of a record write
   * - reserved
     - 3
     - Refused with an error event

Hit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - type
     - 0
   * - 61
     - start
     - Flow start, which clears the flow's context before the hit is applied
   * - 60:58
     - field
     - Field code, 0 to 5
   * - 57:50
     - sequence
     - Field sequence, compared in 8-bit serial arithmetic
   * - 49:40
     - slot
     - Flow slot, 0 to 1,023
   * - 39:16
     - reserved
     - Ignored
   * - 15:0
     - hit ID
     - Hit identifier

Configuration header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - type
     - 1
   * - 61:58
     - opcode
     - 1 record write, 2 seed write, other values unknown
   * - 57:0
     - arguments
     - By opcode, below

The arguments of a record write are the way in bits 57:55 and the bucket in bits 54:47. The header is followed by two data words. The payload (bits 61:0) of the first data word carries record bits 61:0, and payload bits 53:0 of the second carry record bits 115:62. Payload bits 61:54 of the second data word are ignored, and record bits 127:116 are written as zero. Header bits 46:0 are ignored, and the acknowledgement echoes them as received.

The arguments of a seed write are the function in bits 57:56 (0 to 2 for the three position functions, 3 for the bucket function), the row in bits 55:51 and the value in bits 7:0. A position function has rows 0 to 15 and uses value bits 4:0. The bucket function has rows 0 to 18 and uses value bits 7:0. A seed write is a packet of one word, and its header bits 50:8 are ignored.

Hashing
-------

All four hash functions are H3 functions. Each has one seed row for each bit of its key, and the result is the XOR of the rows whose key bit is set. Every seed row is zero after a core reset.

.. list-table::
   :header-rows: 1

   * - Function
     - Key
     - Rows
     - Result
   * - position 0, 1, 2
     - hit ID (key bit i is hit ID bit i)
     - 16 of 5 bits
     - Bit position 0 to 31 in the field's segment
   * - bucket
     - field and hit ID (key bits 15:0 are the hit ID, bits 18:16 the field)
     - 19 of 8 bits
     - Bucket index 0 to 255

A seed write changes a row for every word behind it in the stream, and for none ahead of it.

Flow context
------------

Each of the 1,024 flow slots has a 256-bit context. It is zero after a core reset and after a memory BIST run.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 32f+31:32f
     - segment f
     - Bloom segment of field code f, for f = 0 to 5
   * - 192+9f+8
     - seen f
     - Field f has been seen in this flow
   * - 192+9f+7:192+9f
     - stamp f
     - Sequence of the first hit of field f in this flow
   * - 255:246
     - flow tag
     - Count of flow starts in this slot, modulo 1,024

A hit of field f with positions p0, p1 and p2 updates its slot's context in this order:

1. If the start bit is set, every segment, seen bit and stamp is cleared and the flow tag is incremented.
2. Bits p0, p1 and p2 of segment f are set.
3. If seen f is clear, it is set and stamp f takes the hit's sequence.

Hits of one slot are applied in stream order, whatever their spacing. A hit always sees the context left by every earlier hit of its slot, including the one accepted in the cycle before it, and it is judged against the context after its own update.

Candidate records
-----------------

The candidate table has ``WAYS`` ways of 256 buckets. A hit's bucket is read from every way. Each entry is a 128-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - valid
     - Record in use
   * - 16:1
     - trigger hit ID
     -
   * - 19:17
     - trigger field
     -
   * - 31:20
     - rule ID
     -
   * - 34:32
     - count
     - Number of required hits, 0 to 4
   * - 35+18k+17:35+18k
     - required hit k
     - For k = 0 to 3: position 0 in bits 4:0, position 1 in bits 9:5, position 2 in bits 14:10 and field in bits 17:15
   * - 107
     - chain valid
     - The bucket continues in the bucket below
   * - 115:108
     - chain bucket
     - Bucket index of the chained bucket
   * - 127:116
     - reserved
     - Zero

A record is a candidate for a hit when it is valid and its trigger field and trigger hit ID equal the hit's. A candidate fires when, for every required hit k below count, the three positions of k are set in segment field k of the context after the hit's update, seen is set for field k, and for k of 1 or more stamp(field k) follows or equals stamp(field k-1). Stamp a follows or equals stamp b when (a - b) modulo 256 is below 128. A record with count 0 fires on every candidate hit.

A bucket chains when any of its valid records has chain valid set, and the chain bucket of the lowest such way is used. The chained bucket's records are judged against the same context, with no second update, and its own chain bits are ignored. A bucket is therefore followed at most once.

Every table entry is zero after a core reset and after a memory BIST run.

Configuration packets
---------------------

A record write is a header and two data words, and a seed write is a header alone. A header with an unknown opcode is a packet of one word, answered by its cause 2 error, so a data word behind it is refused with cause 6. A packet ends with its last word. Each packet is answered by exactly one event word, which is an acknowledgement when the packet was written and an error otherwise. The answer is queued in stream order with the events of the hits around it.

A record write is checked when its last word arrives. It is refused with error cause 5, and nothing is written, when the way is ``WAYS`` or above, the count is above 4, or the trigger field or the field of a required hit below count is 6 or 7. A seed write is refused with cause 5 when the row is beyond its function's last row.

A hit behind the last word of a record write reads the new record, and a hit ahead of it reads the old one. This also holds for a hit that is followed into the written bucket by a chain read.

Errors
------

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
     - Bits 57:0 of the error event
   * - 1
     - Word of type 3
     - The word's bits 57:0
   * - 2
     - Header with an unknown opcode
     - The header's bits 57:0
   * - 3
     - Hit with field code 6 or 7
     - The hit's bits 57:0
   * - 4
     - Packet cut short by a word of another type
     - The packet header's bits 57:0
   * - 5
     - Record write or seed write with a bad argument
     - The header's bits 57:0
   * - 6
     - Data word outside a packet
     - The data word's bits 57:0

A word that cuts a record write short, by arriving before its last data word, ends the packet with a cause 4 event and no write. The interrupting word is then decoded on its own, so a header starts a new packet and a hit is processed as usual. A hit with cause 3 changes no context and looks up no bucket.

The events of a cut-short packet leave in this order:

1. the events of every word ahead of the packet;
2. the cause 4 event of the packet;
3. the events of the interrupting word, that is, its rules-fired words, its own error event, or, for a header, the answer to the packet that it starts.

A hit that cuts a packet short is decoded at once, and its cause 4 event takes the empty pipeline slot just ahead of it. That slot belongs to the packet's last word or to a cycle in which the block waited for the hit, and it carries no event of its own. The hit's events are therefore exactly as early as those of any other hit. A header or a word of type 3 that cuts a packet short is decoded one cycle later instead, behind a pipeline slot of its own for the cause 4 event, so its events are one cycle later than they would have been. The interrupting word is admitted by the same rule as every other word (see `Admission`_), which leaves room for the cause 4 event and for every word that the interrupting word can produce. A cut-short packet therefore never loses an event, however full the event queue is.

Event stream words
------------------

Every event word carries its type in bits 63:62.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Layout
   * - rules fired
     - 0
     - 61:60 count (1 to 3), 59:50 slot, 49:40 flow tag, 39:36 zero, 35:24 rule 2, 23:12 rule 1, 11:0 rule 0
   * - acknowledge
     - 1
     - 61:0 the packet header's bits 61:0
   * - error
     - 2
     - 61:58 cause, 57:0 as in the error table

The flow tag in a rules-fired word is the one after the hit's update, so it changes on a flow-start hit. Unused rule fields are zero.

The rules that fire on one hit in one bucket are packed in way order, three to a word, starting at rule 0. The hit's own bucket gives its words first, then its chained bucket gives its own words. A rule ID never shares a word with a rule of another bucket or another hit. A hit on which nothing fires gives no event.

Event words leave in stream order. All events of a word, and the answer to a packet, leave before any event of a later word.

Throughput and latency
----------------------

Latency is counted from the edge at which a word transfers on the hit stream (edge 0) to the edge at which an event word transfers on the event stream. A hit that finds the input buffer empty while admission is open goes straight into the pipeline. Its first event word is presented at edge 6 (``evt_valid`` is high with that word from edge 6) and transfers at edge 7 when ``evt_ready`` is high. Without contention, the words of one hit transfer at edges 7, 8, 9 and 10 at most, so the latency of every event word is 10 cycles or less. This includes a hit that cuts a packet short.

.. list-table::
   :header-rows: 1

   * - Case, with ``evt_ready`` high
     - Presented at edge
     - Transferred at edge
   * - First word of a hit
     - 6
     - 7
   * - Words of a hit whose bucket and chained bucket all fire
     - 6, 7, 8, 9
     - 7, 8, 9, 10
   * - First word of a hit whose own bucket fires nothing, from its chained bucket
     - 7
     - 8
   * - Answer to a seed write
     - 6
     - 7
   * - First word of a hit that transfers in the cycle after a seed write, counted from its own transfer
     - 6
     - 7
   * - Cause 4 event of a packet that a hit cuts short, counted from the hit's transfer
     - 5
     - 6
   * - Words of a hit that cuts a packet short, when its bucket and chained bucket all fire
     - 6, 7, 8, 9
     - 7, 8, 9, 10
   * - Cause 4 event of a packet that a header or a word of type 3 cuts short, counted from that word's transfer
     - 6
     - 7
   * - Answer to a seed write that cuts a packet short, counted from its own transfer
     - 7
     - 8
   * - Error event of a header with an unknown opcode or of a word of type 3 that cuts a packet short, counted from its own transfer
     - 7
     - 8
   * - Error event of a hit with field code 6 or 7 that cuts a packet short, counted from its own transfer
     - 6
     - 7

A word that transfers while an earlier word still waits in the input buffer enters the pipeline one cycle later for each word ahead of it, and its events are later by as many cycles. This happens only under contention, which means behind a chained bucket or a cut-short packet in continuous traffic, or while admission is held. A word that HASH takes at its transfer edge in the cycle after a hit whose bucket chains enters the pipeline one cycle later too, because the chain read keeps it in HASH.

A header or a word of type 3 that cuts a packet short waits one cycle behind the cause 4 event even in an idle block, because that event then takes a pipeline slot of its own ahead of the word. The word behind it then enters the pipeline one cycle later as well. A hit that cuts a packet short does not wait, and the word behind it enters at once while the reservation count is 23 or less (see `Admission`_).

Release 1.0 decodes every interrupting word one cycle late, hits too. There, a hit that cuts a packet short and gives four words transfers its last word at edge 11.

The block accepts one word per cycle, with these exceptions:

- a hit whose bucket chains costs one more cycle;
- a header or a word of type 3 that cuts a packet short costs one cycle for its error event, and a hit that does so costs one only while the reservation count is above 23;
- a word of any type is held while the event queue is nearly full, by the rule in `Admission`_, so back-pressure on the event stream reaches ``hit_ready`` through the two-entry input buffer;
- a word of any type is held while the write-back buffer could be full, which random flows cause about once in 10^6 hits (a cycle model of the buffer gave 0.9 held cycles per 10^6 hits over 4 x 10^8 cycles, and 2 of 160 workload seeds measure 99.98% and 99.99%).

A seed write costs no cycle. No word is lost or reordered by these holds.

Admission
~~~~~~~~~

Every word enters the pipeline through its first register, HASH. HASH takes the word at its own transfer edge when the input buffer is empty, and otherwise takes the word at the head of the buffer. A word is decoded in the cycle after HASH takes it and leaves HASH at the end of that cycle, unless it is held. HASH takes a word at edge E when a word is at the head of the buffer, or transfers at E into the empty buffer, and every condition below holds. None of them depends on the word that is taken, because that word may arrive in the same cycle. A configuration word is therefore held by the same rule as a hit, even where it would produce no event word.

.. list-table::
   :header-rows: 1

   * - Condition
     - Holds at edge E when
   * - Event queue
     - The reservation count, as loaded at edge E - 1, is 24 or less
   * - Write-back buffer
     - The write-back buffer, as counted at edge E - 1, has room for two more hits beyond its entries in use and the hits in the pipeline that can still take one
   * - Chain read
     - The hit that left HASH at edge E - 1 has no chained bucket. Otherwise its chain read takes the pipeline slot at edge E, and HASH keeps its word for one more cycle
   * - Cut-short packet
     - The word that HASH took at edge E - 1 does not cut a packet short, or it is a hit and the reservation count, as loaded at edge E - 1, is 23 or less. A hit that cuts a packet short leaves HASH at edge E with its own slot. Any other word that does so stays in HASH for its second decode, after the cause 4 event
   * - Reset and memory BIST
     - Neither the sweep after a core reset nor a memory BIST run holds admission

The reservation count holds the words that wait in the event queue and the words reserved by the pipeline slots between their reservation and their release. It does not hold the word in HASH, the word being taken, or the words in the two-entry output buffer. Each slot reserves the most words that it can produce:

.. list-table::
   :header-rows: 1

   * - Slot
     - Words reserved
   * - Hit with field code 0 to 5
     - 4, two for its own bucket and two for its chained bucket
   * - Seed write, last data word of a record write
     - 1, for the answer
   * - Word that is refused with an error, and the cause 4 event of a cut-short packet
     - 1
   * - Record write header, first data word of a record write
     - 0

A slot's reservation is added at the edge at which its word leaves HASH. That is the edge after the word was taken, or one edge later for each cycle in which a chain read holds the word. A word that cuts a packet short gives two reservations. For a hit, both are added at the edge after the hit was taken (five words, or two for a hit refused with cause 3), and the cause 4 event's word is released one edge earlier than the hit's own, with the empty slot that carries it. For any other word, the cause 4 event's slot is added at the edge after the word was taken, and the word's own slot one edge later. A reservation is otherwise released five edges after it was added, at the edge at which the slot's words are written into the event queue or moved into the output buffer. A hit whose bucket chains releases two words at that edge and the other two one edge later, with its chained bucket's words. The words of a slot that stay in the queue are counted from the edge of its release.

The queue moves one word into the output buffer at every edge at which the output buffer held fewer than two words, whether ``evt_ready`` is high or not. When the queue is empty and the output buffer has room, the first new event word goes straight into the output buffer. At most one word enters the output buffer at an edge. With ``evt_ready`` held low, the first two event words therefore fill the output buffer, and every later word waits in the queue and stays in the count.

The bound of 24 is the queue's 32 words less four for the word in HASH and four for the word being taken, because neither is counted yet and each can be a hit. A word that cuts a packet short needs five with its cause 4 event. Only a record header or a first data word can be in HASH ahead of it, and those reserve none, so the two words never need more than eight. Behind a hit that cuts a packet short, the word being taken comes on top of the hit's five words, which the count loaded at the same edge does not hold yet, so the bound is one word lower there: 23 + 5 + 4 = 32.

``hit_ready`` is low in a cycle exactly when the input buffer holds two words, once the sweep after a core reset has ended. A word that HASH does not take at its transfer edge is stored in the buffer, so ``hit_ready`` falls just after the edge that stores a second word and rises just after the edge at which HASH takes the head.

For example, with ``evt_ready`` held low, seed writes sent in consecutive cycles into an idle block are taken at their transfer edges up to the 28th. The reservation count then stays at 26, the 29th and 30th seed writes wait in the input buffer, and ``hit_ready`` is low from just after the 30th transfers until ``evt_ready`` has drained the queue to 24 words.

Core reset
----------

``rst_n`` is asynchronous to ``clk``. Both of its edges are synchronized to ``clk`` before they reach the core, so the core reset starts and ends at ``clk`` edges, and ``hit_ready`` and ``evt_valid`` change only just after a rising edge of ``clk``. ``rst_n`` must be held low for at least 5 ``clk`` cycles, with ``clk`` running.

Let edge 1 be the first rising edge of ``clk`` after ``rst_n`` falls, and let edge S be the first edge at which the synchronizer samples ``rst_n`` low. S is 1, or 2 when ``rst_n`` falls too close before edge 1. Then:

- up to edge S + 1 the block runs as usual, so words can transfer on both streams at edges 1 to S + 1;
- just after edge S + 1 (edge 2 or 3), ``hit_ready`` and ``evt_valid`` fall, and they stay low until the reset has ended;
- at edge S + 2 (edge 3 or 4), every core register is reset. Every word in the input buffer, pipeline, write-back buffer, event queue and output buffer is lost, including the hit words taken at edges 1 to S + 1, and every seed row is cleared.

No transfer is taken at edge S + 2 or later, so no register behind a port takes a word while it is in reset. Event words that transferred up to edge S + 1 are delivered. A word that was presented on the event stream and had not transferred when ``evt_valid`` fell is lost, which is the one case in which ``evt_valid`` falls before its word transfers. With the minimum length of 5 cycles, the core is reset by edge 4, while ``rst_n`` is still low, with one edge to spare. At power-up, ``hit_ready`` and ``evt_valid`` are undefined until just after the second rising edge of ``clk`` at which ``rst_n`` is low, because they are gated from a register that ``clk`` must first load.

The TAP and the memory BIST result (done and fail flags) are not changed by a core reset. If a memory BIST run was in progress, it is aborted, and it starts again once the reset has ended for as long as MBIST_RUN stays the current instruction.

After ``rst_n`` rises, the core leaves reset just after the third or fourth rising edge of ``clk``, and an initialisation sweep clears every context and every table entry in 256 cycles. ``hit_ready`` rises within 270 ``clk`` cycles of the rising edge of ``rst_n``, and a word may be sent in the first cycle that ``hit_ready`` is high, and HASH takes it at its transfer edge, because admission is open from that cycle. When MBIST_RUN is still the current instruction, the memory BIST run starts again after the sweep, and ``hit_ready`` stays low until it ends, under 3,300 cycles after the rising edge of ``rst_n``.

With ``test_mode`` high, the synchronizer is bypassed and ``rst_n`` acts directly, also on ``hit_ready`` and ``evt_valid``, so that scan patterns control it.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck``. ``trst_n`` resets it asynchronously to Test-Logic-Reset, and must be held low for at least one ``tck`` cycle. At power-up, ``trst_n`` must be low for at least three rising edges of ``clk`` while ``rst_n`` is low, so that no memory BIST run starts. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``trst_n`` clears ``tdo_en`` at once. ``tdo_en`` is high only in Shift-IR and Shift-DR. A TAP reset alone changes nothing in the core, and a run that MBIST_RUN has started goes on whenever ``trst_n`` falls after the instruction took effect. MBIST_STATUS reads zero for two ``tck`` cycles after a TAP reset, and then the held result again.

The instruction register has 4 bits and captures 0001 in Capture-IR. Test-Logic-Reset loads IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32-bit identification, 0x1D7E006F
   * - MBIST_RUN
     - 1000
     - 1-bit bypass register (the instruction starts memory BIST)
   * - MBIST_STATUS
     - 1001
     - 16-bit status, captured in Capture-DR
   * - BYPASS
     - 1111, and every other code
     - 1-bit bypass register, captures 0

Data registers shift least significant bit first.

MBIST_STATUS layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - done
     - The last run has ended
   * - 1
     - fail
     - Any fail bit of the last run is set
   * - 9:2
     - context fails
     - One for each context SRAM: bank 0 low, bank 0 high, bank 1 low, and so on to bank 3 high
   * - 15:10
     - candidate fails
     - One for each candidate way from way 0. Bits beyond ``WAYS`` read zero

Memory BIST
-----------

A run starts when MBIST_RUN becomes the current instruction. The instruction takes effect at the rising edge of ``tck`` that leaves Update-IR, half a cycle after the falling edge at which IEEE 1149.1 updates it, and the difference cannot be seen at the pins. A later run needs another instruction in between, or a core reset, after which the core sees MBIST_RUN as a new start. Loading another instruction during a run does not stop it. MBIST_RUN loaded again during a run starts a second run as soon as the first ends. The core then:

1. stops admission, so ``hit_ready`` falls once the input buffer is full, and waits until no word is in the pipeline;
2. runs March C- on every SRAM in parallel, {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}, with all-zero and all-one words, and sets the fail flag of each SRAM that reads a wrong bit;
3. clears every SRAM and the write-back buffer, as after a core reset, and sets done at the edge before the first edge at which HASH can take a word again;
4. resumes admission.

Events already queued leave as usual throughout the run.

A run takes under 3,000 ``clk`` cycles. Done and the fail flags are cleared only by the next start, and a core reset changes neither, so they are undefined from power-up until the first run. MBIST_STATUS reads done and the fail flags as they stood two ``tck`` cycles before Capture-DR, with every fail bit read as zero while done is clear. It therefore reads zero during a run, and the run's result once done has had two ``tck`` cycles to reach the TAP, however ``tck`` ran during the run. A run keeps an open record write, and its remaining data words write into the cleared table. The flow contexts and the candidate table are zero after a run, and the seeds are kept.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two hits of one slot in consecutive cycles
     - The second sees the first's bits and stamp
   * - Two hits of one slot two or more cycles apart
     - The same
   * - A flow-start hit right behind a hit of its slot
     - The earlier hit's event carries the old flow tag, the flow-start hit's the new one
   * - Hits on one context bank in many consecutive cycles
     - Served in order. From an empty write-back buffer, HASH takes 16 hits in a row on distinct slots of one bank and holds the 17th. Admission may also pause when one bank takes most of the hits over a few dozen cycles (for example 17 of 24), because each bank drains one buffer entry a cycle only while it is not read
   * - A hit behind a record write to its bucket
     - Reads the new record
   * - A seed write between two hits
     - The first hit uses the old seed row, the second the new
   * - A hit whose bucket chains
     - Both buckets are judged against the one updated context, and the chained bucket's events follow
   * - Event queue full
     - Admission pauses, and no event is lost
   * - A packet cut short while the event queue is full
     - The cause 4 event, then the interrupting word's events, all delivered once ``evt_ready`` drains the queue
   * - A core reset and a memory BIST run
     - The run is aborted and starts again after the reset
   * - A core reset and a status read on the TAP
     - The status read is unaffected
   * - A bucket whose chain bucket is itself
     - The bucket is judged twice, once as the hit's own bucket and once as its chained bucket, and both give their events
   * - Hits while a memory BIST run waits for the pipeline to empty
     - ``hit_ready`` stays high until the input buffer is full, and the words in it are processed after the run, against cleared tables
