--- a/rtl/dre.sv
+++ b/rtl/dre.sv
@@ -50,6 +50,7 @@
   logic [2:0]                   slot_kind;
   logic [61:0]                  slot_word;
   logic                         slot_hit;
+  logic                         hit_cut;
   logic                         record_write;
   logic [2:0]                   record_way;
   logic [7:0]                   record_bucket;
@@ -84,6 +85,7 @@
   logic [WAYS-1:0][11:0]        judge_rule;
 
   logic                         queue_room;
+  logic                         cut_room;
   logic                         event_valid;
 
   logic                         pipe_empty;
@@ -154,6 +156,7 @@
     .chain          (chain),
     .buffer_room    (buffer_room),
     .queue_room     (queue_room),
+    .cut_room       (cut_room),
     .reserve_one    (reserve_one),
     .reserve_hit    (reserve_hit),
     .seed_write     (seed_write),
@@ -169,6 +172,7 @@
     .slot_kind      (slot_kind),
     .slot_word      (slot_word),
     .slot_hit       (slot_hit),
+    .hit_cut        (hit_cut),
     .record_write   (record_write),
     .record_way     (record_way),
     .record_bucket  (record_bucket),
@@ -183,6 +187,7 @@
     .slot_kind     (slot_kind),
     .slot_word     (slot_word),
     .slot_hit      (slot_hit),
+    .hit_cut       (hit_cut),
     .hash_bucket   (hash_bucket),
     .record_write  (record_write),
     .record_way    (record_way),
@@ -250,8 +255,10 @@
     .judge_rule     (judge_rule),
     .reserve_one    (reserve_one),
     .reserve_hit    (reserve_hit),
+    .hit_cut        (hit_cut),
     .chain          (chain),
     .queue_room     (queue_room),
+    .cut_room       (cut_room),
     .event_valid    (event_valid),
     .event_data     (evt_data),
     .event_ready    (evt_ready)
--- a/rtl/dre_candidate.sv
+++ b/rtl/dre_candidate.sv
@@ -10,6 +10,7 @@
   input  logic [2:0]                   slot_kind,
   input  logic [61:0]                  slot_word,
   input  logic                         slot_hit,
+  input  logic                         hit_cut,
   input  logic [7:0]                   hash_bucket,
   input  logic                         record_write,
   input  logic [2:0]                   record_way,
@@ -112,14 +113,23 @@
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
       read_kind <= SLOT_NONE;
+    end else if (hit_cut) begin
+      read_kind <= SLOT_ERROR;
     end else begin
       read_kind <= issue_kind;
     end
   end
 
+  // Turn the empty slot ahead of a cutting hit into its cause 4 event
+  // That slot already carries the header's bits 57:0.
   always_ff @(posedge clk) begin
+    if (hit_cut) begin
+      read_word[61:58] <= CAUSE_CUT;
+    end else if (issue_kind != SLOT_CHAIN) begin
+      read_word[61:58] <= issue_word[61:58];
+    end
     if (issue_kind != SLOT_CHAIN) begin
-      read_word <= issue_word;
+      read_word[57:0] <= issue_word[57:0];
     end
     read_chained <= chain;
   end
--- a/rtl/dre_config.sv
+++ b/rtl/dre_config.sv
@@ -14,6 +14,7 @@
   input  logic                    chain,
   input  logic                    buffer_room,
   input  logic                    queue_room,
+  input  logic                    cut_room,
   output logic                    reserve_one,
   output logic                    reserve_hit,
 
@@ -32,6 +33,7 @@
   output logic [2:0]              slot_kind,
   output logic [61:0]             slot_word,
   output logic                    slot_hit,
+  output logic                    hit_cut,
 
   output logic                    record_write,
   output logic [2:0]              record_way,
@@ -44,7 +46,10 @@
   localparam logic [1:0] PACKET_HIGH = 2'd2;
 
   logic [1:0]             hash_type;
+  // Keep the two-bit state encoding of the routed release 1.0 netlist
+  (* fsm_encoding = "none" *)
   logic [1:0]             packet_state;
+  logic [1:0]             decode_state;
   logic [61:0]            header;
   logic [61:0]            record_low;
 
@@ -59,6 +64,7 @@
   logic                   load_low;
   logic                   write_record;
   logic                   packet_idle;
+  logic                   decode_idle;
   logic                   none_words;
   logic                   cut;
   logic                   hash_hold;
@@ -106,23 +112,33 @@
   // Check a seed write
   assign seed_bad = hash_word[57:56] == 2'd3 ? hash_word[55:51] > 5'd18 : hash_word[55:51] > 5'd15;
 
+  // Decode a hit that cuts a packet short as a hit
+  // The packet closes at once, and the cut's cause 4 event goes into the
+  // empty slot ahead of the hit, at READ.
+  assign packet_idle = packet_state == PACKET_IDLE;
+  assign hit_cut = hash_valid && !packet_idle && hash_type == WORD_HIT;
+  assign decode_state = hit_cut ? PACKET_IDLE : packet_state;
+  assign decode_idle = decode_state == PACKET_IDLE;
+
   // Decode the HASH word
   always_comb begin
     kind = SLOT_NONE;
     slot_word = hash_word;
-    state_next = packet_state;
+    state_next = decode_state;
     load_header = 1'b0;
     load_low = 1'b0;
     write_record = 1'b0;
 
-    if (packet_state != PACKET_IDLE && hash_type != WORD_DATA) begin
+    if (!decode_idle && hash_type != WORD_DATA) begin
       kind = SLOT_ERROR;
       slot_word = {CAUSE_CUT, header[57:0]};
       state_next = PACKET_IDLE;
-    end else if (packet_state == PACKET_LOW) begin
+    end else if (decode_state == PACKET_LOW) begin
+      // Carry the header in the empty slot, for a cut by the next word
+      slot_word = {hash_word[61:58], header[57:0]};
       load_low = 1'b1;
       state_next = PACKET_HIGH;
-    end else if (packet_state == PACKET_HIGH) begin
+    end else if (decode_state == PACKET_HIGH) begin
       state_next = PACKET_IDLE;
       if (record_bad) begin
         kind = SLOT_ERROR;
@@ -177,10 +193,9 @@
   // header or first data word none. Decode the hit and the reservations flat
   // beside the slot decode, because they drive the SRAM pins and the
   // reservation count at the east edge.
-  assign packet_idle = packet_state == PACKET_IDLE;
-  assign none_words = packet_idle && hash_type == WORD_HEADER && opcode == OPCODE_RECORD
-                   || packet_state == PACKET_LOW && hash_type == WORD_DATA;
-  assign slot_hit = hash_valid && packet_idle && hash_type == WORD_HIT && hash_word[HIT_FIELD + 1 +: 2] != 2'b11;
+  assign none_words = decode_idle && hash_type == WORD_HEADER && opcode == OPCODE_RECORD
+                   || decode_state == PACKET_LOW && hash_type == WORD_DATA;
+  assign slot_hit = hash_valid && decode_idle && hash_type == WORD_HIT && hash_word[HIT_FIELD + 1 +: 2] != 2'b11;
   assign reserve_hit = slot_hit;
   assign reserve_one = hash_valid && !slot_hit && !none_words;
   assign record_write = hash_valid && write_record;
@@ -188,17 +203,21 @@
   // Admit the next word
   // Admission never looks at the word it admits, so every word needs the
   // room of a hit (queue words behind the word now in HASH and a write-back
-  // buffer entry). A word that cuts a packet stays in HASH for a second
-  // decode, and a chain read holds HASH.
-  assign cut = hash_valid && !packet_idle && hash_type != WORD_DATA;
+  // buffer entry). A header or reserved word that cuts a packet stays in
+  // HASH for a second decode, and a chain read holds HASH. Behind a hit
+  // that cuts a packet, whose five words the count does not hold yet, the
+  // queue needs one word more room.
+  assign cut = hash_valid && !decode_idle && hash_type != WORD_DATA;
   assign hash_hold = chain || cut;
-  assign admit = !hold && !hash_hold && queue_room && buffer_room;
+  assign admit = !hold && !hash_hold && queue_room && buffer_room && (!hit_cut || cut_room);
   assign take = admit && head_valid;
 
   // Track the packet state
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
       packet_state <= PACKET_IDLE;
+    end else if (hit_cut) begin
+      packet_state <= PACKET_IDLE;
     end else if (hash_valid && !chain) begin
       packet_state <= state_next;
     end
@@ -225,7 +244,7 @@
   // Write a seed row
   // The write repeats with the same value while a chain read holds the word,
   // and the word behind it is hashed with the new row.
-  assign seed_write = hash_valid && packet_idle && hash_type == WORD_HEADER && opcode == OPCODE_SEED && !seed_bad;
+  assign seed_write = hash_valid && decode_idle && hash_type == WORD_HEADER && opcode == OPCODE_SEED && !seed_bad;
   assign seed_function = hash_word[57:56];
   assign seed_row = hash_word[55:51];
   assign seed_value = hash_word[7:0];
--- a/rtl/dre_event.sv
+++ b/rtl/dre_event.sv
@@ -15,8 +15,10 @@
 
   input  logic                   reserve_one,
   input  logic                   reserve_hit,
+  input  logic                   hit_cut,
   input  logic                   chain,
   output logic                   queue_room,
+  output logic                   cut_room,
 
   output logic                   event_valid,
   output logic [63:0]            event_data,
@@ -42,6 +44,7 @@
   logic [5:0]                        reserved_kept;
   logic [5:0]                        reserved_one;
   logic [5:0]                        reserved_hit;
+  logic [5:0]                        reserved_next;
 
   logic                              queue_any;
   logic                              move;
@@ -175,13 +178,20 @@
   assign reserved_one = reserved_kept + 6'd1;
   assign reserved_hit = reserved_kept + 6'(HIT_WORDS);
 
+  always_comb begin
+    if (chain) begin
+      reserved_next = reserved_kept;
+    end else begin
+      reserved_next = reserve_hit ? reserved_hit : reserve_one ? reserved_one : reserved_kept;
+    end
+  end
+
+  // A hit that cuts a packet short also reserves its cause 4 event
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
       reserved <= '0;
-    end else if (chain) begin
-      reserved <= reserved_kept;
     end else begin
-      reserved <= reserve_hit ? reserved_hit : reserve_one ? reserved_one : reserved_kept;
+      reserved <= reserved_next + 6'(hit_cut);
     end
   end
 
@@ -191,6 +201,7 @@
   // for its cut error event, but only behind a record header or first data
   // word, which reserve none.
   assign queue_room = reserved <= 6'(QUEUE_DEPTH - 2 * HIT_WORDS);
+  assign cut_room = reserved <= 6'(QUEUE_DEPTH - 2 * HIT_WORDS - 1);
 
   // Output buffer
   assign pop = out_count != 2'd0 && event_ready;
