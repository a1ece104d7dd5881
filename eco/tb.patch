diff --git a/tb/dre_bench_pkg.sv b/tb/dre_bench_pkg.sv
index 82847e0..64e4e04 100644
--- a/tb/dre_bench_pkg.sv
+++ b/tb/dre_bench_pkg.sv
@@ -602,6 +602,46 @@ package dre_bench_pkg;
       if (total == 0) dre_report::fail($sformatf("%s: no rule fired", label));
     endfunction
 
+    // Events of a word that cuts a packet short, in stream order: the cause 4 event,
+    // then the word's own events right behind it. The presented edges are counted from
+    // the word's transfer, and delay adds the cycles that the word waited for HASH.
+    // Only the first edge that is off is reported, and every late word of a hit.
+    function void check_cut(int source, string label, int cause_present, int own_words, bit bounded, int delay = 0);
+      int index;
+      longint present;
+      longint transfer;
+      longint expect_present;
+      bit mismatch;
+      index = 0;
+      mismatch = 1'b0;
+      foreach (present_log[i]) begin
+        if (present_log[i].source != source) continue;
+        present = present_log[i].edge_number - accept_edge[source];
+        transfer = present_log[i].transfer_edge - accept_edge[source];
+        if (index == 0 && present_log[i].word[63:58] != {EVENT_ERROR, CAUSE_CUT}) begin
+          dre_report::fail($sformatf("%s: first event %s, not the cause 4 event", label, event_text(present_log[i].word)));
+        end
+        if (index > 0 && present_log[i].word[63:58] == {EVENT_ERROR, CAUSE_CUT}) begin
+          dre_report::fail($sformatf("%s: cause 4 event again as word %0d", label, index));
+        end
+        expect_present = cause_present + delay + index;
+        if (bounded && index > 0 && transfer > LATENCY_LIMIT + delay) begin
+          dre_report::fail($sformatf("%s: word %0d of the hit transferred at edge %0d, after edge %0d", label, index - 1,
+                                     transfer, LATENCY_LIMIT + delay));
+        end else if (!mismatch && (present != expect_present || transfer != expect_present + 1)) begin
+          mismatch = 1'b1;
+          dre_report::fail($sformatf("%s: %s presented at edge %0d and transferred at %0d, expected %0d and %0d", label,
+                                     (index == 0) ? "cause 4 event" : $sformatf("own word %0d", index - 1),
+                                     present, transfer, expect_present, expect_present + 1));
+        end
+        index++;
+      end
+      if (index != own_words + 1) begin
+        dre_report::fail($sformatf("%s: %0d event words seen, expected the cause 4 event and %0d more", label, index,
+                                   own_words));
+      end
+    endfunction
+
     // First rules-fired word of each hit, by source
     function void first_fired(ref longint edges [int]);
       edges.delete();
diff --git a/tb/dre_model.sv b/tb/dre_model.sv
index 62b0d7b..2c731bb 100644
--- a/tb/dre_model.sv
+++ b/tb/dre_model.sv
@@ -399,4 +399,132 @@ package dre_model_pkg;
     endfunction
   endclass
 
+  // Event queue depth, without the output buffer
+  localparam int QUEUE_WORDS = 32;
+
+  // Admission and reservation count, edge by edge
+  // The model starts from a settled block with evt_ready held low: the output buffer
+  // holds two words, nothing is in flight, and every later event word stays in the
+  // count. Words are offered back to back from edge 0 on. Each word comes with the
+  // number of event words that the transaction model gives it and whether its bucket
+  // chains. A hit that cuts a packet adds its cause 4 word and its own words at the
+  // edge at which it leaves HASH. HASH takes a word at that edge only while the count
+  // loaded at the edge before is one below the general bound, because that count
+  // does not hold the hit's five words yet.
+  class dre_admission;
+    localparam int ADMIT_LIMIT = 24;
+    localparam int CUT_ADMIT_LIMIT = 23;
+
+    int count;
+    int peak;
+    int buffer [$];
+    int hash_word;
+    bit second_decode;
+    int chain_edge;
+    int packet_left;
+    int release_edge [$];
+    int release_delta [$];
+
+    function int reserved(bit [63:0] word);
+      case (word[63:62])
+        WORD_HIT: return (word[60:58] > 3'd5) ? 1 : 4;
+        WORD_HEADER: return (word[61:58] == OP_RECORD) ? 0 : 1;
+        WORD_DATA: return (packet_left == 2) ? 0 : 1;
+        default: return 1;
+      endcase
+    endfunction
+
+    function void release_at(int edge_number, int delta);
+      release_edge.push_back(edge_number);
+      release_delta.push_back(delta);
+    endfunction
+
+    // Slot of a decoded word that does not cut a packet, leaving HASH at the edge
+    function int leave(bit [63:0] word, int produced, bit chained, int edge_number);
+      int words;
+      words = reserved(word);
+      if (word[63:62] == WORD_HEADER && word[61:58] == OP_RECORD) packet_left = 2;
+      else if (word[63:62] == WORD_DATA && packet_left > 0) packet_left--;
+      else packet_left = 0;
+      if (chained) begin
+        chain_edge = edge_number;
+        release_at(edge_number + 6, produced - words);
+      end else begin
+        release_at(edge_number + 5, produced - words);
+      end
+      return words;
+    endfunction
+
+    // Transfer edge of every word, or -1 for a word still waiting after the last edge
+    function void predict(bit [63:0] words [$], int produced [$], bit chained [$], int start_count, int edges,
+                          ref int transfer [$]);
+      int offered;
+      int added;
+      int count_before;
+      bit hold;
+      bit [63:0] word;
+
+      count = start_count;
+      peak = start_count;
+      buffer.delete();
+      hash_word = -1;
+      second_decode = 1'b0;
+      chain_edge = -10;
+      packet_left = 0;
+      release_edge.delete();
+      release_delta.delete();
+      transfer.delete();
+      foreach (words[i]) transfer.push_back(-1);
+      offered = 0;
+
+      for (int e = 0; e < edges; e++) begin
+        count_before = count;
+        added = 0;
+        hold = (chain_edge == e - 1);
+
+        // Decode the word in HASH
+        if (hash_word >= 0 && !hold) begin
+          word = words[hash_word];
+          if (second_decode) begin
+            added += leave(word, produced[hash_word] - 1, chained[hash_word], e);
+            second_decode = 1'b0;
+            hash_word = -1;
+          end else if (packet_left > 0 && word[63:62] != WORD_DATA) begin
+            packet_left = 0;
+            if (word[63:62] == WORD_HIT) begin
+              // the cause 4 word leaves with the empty slot ahead, one edge early
+              hold = (count_before > CUT_ADMIT_LIMIT);
+              added += 1 + leave(word, produced[hash_word] - 1, chained[hash_word], e);
+              hash_word = -1;
+            end else begin
+              hold = 1'b1;
+              added += 1;
+              second_decode = 1'b1;
+            end
+          end else begin
+            added += leave(word, produced[hash_word], chained[hash_word], e);
+            hash_word = -1;
+          end
+        end
+
+        // Take a word and a transfer
+        if (offered < words.size() && buffer.size() < 2) begin
+          transfer[offered] = e;
+          buffer.push_back(offered);
+          offered++;
+        end
+        if (!hold && hash_word < 0 && count_before <= ADMIT_LIMIT && buffer.size() > 0) begin
+          hash_word = buffer.pop_front();
+        end
+
+        // Count at the edge
+        count = count_before + added;
+        foreach (release_edge[i]) begin
+          if (release_edge[i] == e) count += release_delta[i];
+        end
+        if (count > peak) peak = count;
+      end
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/dre_tb.sv b/tb/dre_tb.sv
index 4d2ba2d..79de43d 100644
--- a/tb/dre_tb.sv
+++ b/tb/dre_tb.sv
@@ -1191,6 +1191,23 @@ module dre_tb;
 
   //--------------------------------------------------------------------------------------------
   // Configuration packets and errors
+  // Write a tag whose own bucket and chained bucket fire in every way, four words a hit,
+  // and a tag of one firing record without a chained bucket
+  task automatic write_cut_tags(output int four, output int one);
+    bit [7:0] target;
+    four = stim.add_tag(3'(stim.draw(0, FIELDS - 1)));
+    target = stim.take_bucket();
+    for (int w = 0; w < WAYS; w++) begin
+      stim.write_record(w, stim.tag_bucket[four], set_chain(stim.always_record(four, stim.new_rule()), w == 0, target));
+      stim.write_record(w, target, stim.always_record(four, stim.new_rule()));
+    end
+    one = stim.add_tag(3'(stim.draw(0, FIELDS - 1)));
+    for (int w = 0; w < WAYS; w++) begin
+      stim.write_record(w, stim.tag_bucket[one], (w == 0) ? stim.always_record(one, stim.new_rule()) : '0);
+    end
+    wait_quiet();
+  endtask
+
   task automatic test_config();
     int tag;
     int source;
@@ -1205,9 +1222,30 @@ module dre_tb;
     int behind_first;
     longint queued_first;
     int four;
+    int one;
+    int spare;
     int index;
     longint present;
     longint transfer;
+    string label;
+    int idle_cycles [3] = '{0, 1, 3};
+    int idle;
+    int header_source;
+    int delay;
+    bit [63:0] group [$];
+    int produced [$];
+    bit chained [$];
+    int predicted [$];
+    int observed;
+    int chains_before;
+    dre_admission admission;
+    int accepted_before;
+    int checked_before;
+    int due;
+    int delivered;
+    longint start;
+    longint fall_cycle;
+    longint reset_edge;
 
     sb.log_presents = 1'b1;
     setup_probe(12);
@@ -1288,25 +1326,33 @@ module dre_tb;
     stim.write_probe_records(0);
     wait_quiet();
 
-    note("hits behind a cut-short packet enter one cycle later");
+    note("hits cutting a packet keep their own timing, and so do the hits right behind them");
     for (int length = 1; length <= 2; length++) begin
-      tag = stim.any_tag();
-      stim.send(record_header(3'd1, stim.tag_bucket[tag]));
-      if (length == 2) stim.send(record_data0(stim.always_record(tag, stim.new_rule())));
-      source = stim.next_id();
-      stim.send(stim.tag_hit(tag, 140 + length));
-      stim.send(stim.tag_hit(stim.any_tag(), 144 + length));
-      wait_quiet();
-      sb.check_lone_hit(source, $sformatf("hit cutting a packet after %0d words", length), FIRST_WORD_EDGE + 1);
+      for (idle = 0; idle <= 3; idle += 3) begin
+        tag = stim.any_tag();
+        stim.send(record_header(3'd1, stim.tag_bucket[tag]));
+        if (length == 2) stim.send(record_data0(stim.always_record(tag, stim.new_rule())));
+        source = stim.next_id();
+        stim.send(stim.tag_hit(tag, 140 + length), idle);
+        stim.send(stim.tag_hit(stim.any_tag(), 144 + length));
+        wait_quiet();
+        sb.check_cut(source, $sformatf("hit cutting a packet after %0d words, %0d idle cycles", length, idle),
+                     FIRST_WORD_EDGE - 1, sb.expected_words[source] - 1, 1'b1);
+        sb.check_lone_hit(source, $sformatf("hit cutting a packet after %0d words, %0d idle cycles", length, idle));
+        if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
+          fail($sformatf("hit behind one cutting a packet after %0d words, %0d idle cycles: transferred %0d edges after it, not 1",
+                         length, idle, sb.accept_edge[source + 1] - sb.accept_edge[source]));
+        end
 
-      // Queue the second hit's words behind the last word of the cutting hit
-      behind_first = FIRST_WORD_EDGE + 1;
-      if (sb.last_present.exists(source)) begin
-        queued_first = sb.last_present[source] + 1 - sb.accept_edge[source + 1];
-        if (queued_first > behind_first) behind_first = int'(queued_first);
+        // Queue the second hit's words behind the last word of the cutting hit
+        behind_first = FIRST_WORD_EDGE;
+        if (sb.last_present.exists(source)) begin
+          queued_first = sb.last_present[source] + 1 - sb.accept_edge[source + 1];
+          if (queued_first > behind_first) behind_first = int'(queued_first);
+        end
+        sb.check_lone_hit(source + 1, $sformatf("hit behind one cutting a packet after %0d words, %0d idle cycles (%0d from the cutting hit)",
+                                                length, idle, sb.expected_words[source]), behind_first);
       end
-      sb.check_lone_hit(source + 1, $sformatf("hit behind one cutting a packet after %0d words (%0d from the cutting hit)",
-                                              length, sb.expected_words[source]), behind_first);
     end
     source = stim.next_id();
     stim.send(stim.probe_hit(143));
@@ -1367,14 +1413,8 @@ module dre_tb;
     for (int i = 0; i < 400; i++) stim.send_random_item();
     wait_quiet();
 
-    // A tag whose own bucket and chained bucket fire in every way, four words a hit
-    four = stim.add_tag(3'(stim.draw(0, FIELDS - 1)));
-    new_bucket = stim.take_bucket();
-    for (int w = 0; w < WAYS; w++) begin
-      stim.write_record(w, stim.tag_bucket[four], set_chain(stim.always_record(four, stim.new_rule()), w == 0, new_bucket));
-      stim.write_record(w, new_bucket, stim.always_record(four, stim.new_rule()));
-    end
-    wait_quiet();
+    write_cut_tags(four, one);
+    spare = stim.take_bucket();
 
     note("hit in the cycle after a seed write, on an idle block");
     for (int i = 0; i < 4; i++) begin
@@ -1409,39 +1449,288 @@ module dre_tb;
                                                             sb.expected_words[source + 1]));
     end
 
-    // The cutting hit waits one cycle behind the cause 4 event, so its fourth word
-    // transfers at edge 11, beyond the 10-cycle bound. The interface lists this case.
-    note("hit of four words cutting a packet, on an idle block");
+    // The cause 4 event rides the empty slot ahead of the hit, so the hit's four words
+    // transfer at edges 7 to 10 as for any other hit
+    note("hit of four words cutting a packet, back to back and after idle cycles");
     for (int length = 1; length <= 2; length++) begin
-      stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
-      if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
-      source = stim.next_id();
-      stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
-      wait_quiet();
-      if (sb.expected_words[source] != 5) begin
-        fail($sformatf("hit cutting a packet after %0d words: model gave %0d words, not 5", length, sb.expected_words[source]));
+      foreach (idle_cycles[k]) begin
+        idle = idle_cycles[k];
+        label = $sformatf("four-word hit cutting a packet after %0d words, %0d idle cycles", length, idle);
+        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+        source = stim.next_id();
+        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1), idle);
+        wait_quiet();
+        if (sb.expected_words[source] != 5) fail($sformatf("%s: model gave %0d words, not 5", label, sb.expected_words[source]));
+        sb.check_cut(source, label, FIRST_WORD_EDGE - 1, 4, 1'b1);
+        if (sb.last_transfer.exists(source)) begin
+          note($sformatf("%s: last word transferred at edge %0d", label, sb.last_transfer[source] - sb.accept_edge[source]));
+        end
       end
-      index = 0;
-      foreach (sb.present_log[j]) begin
-        if (sb.present_log[j].source != source) continue;
-        present = sb.present_log[j].edge_number - sb.accept_edge[source];
-        transfer = sb.present_log[j].transfer_edge - sb.accept_edge[source];
-        if (index == 0 && sb.present_log[j].word[63:58] != {EVENT_ERROR, CAUSE_CUT}) begin
-          fail($sformatf("hit cutting a packet after %0d words: first word %s, not the cause 4 event", length,
-                         event_text(sb.present_log[j].word)));
+    end
+
+    // The hit right behind a cutting hit is taken at the edge at which the cutting hit
+    // leaves HASH, so it keeps the timing of a hit on an idle block
+    note("hit of four words right behind a hit cutting a packet, on an idle block");
+    for (int length = 1; length <= 2; length++) begin
+      foreach (idle_cycles[k]) begin
+        idle = idle_cycles[k];
+        label = $sformatf("four-word hit behind a hit cutting a packet after %0d words, %0d idle cycles", length, idle);
+        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+        source = stim.next_id();
+        stim.send(stim.tag_hit(one, stim.draw(0, SLOTS - 1)), idle);
+        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
+        wait_quiet();
+        if (sb.expected_words[source] != 2 || sb.expected_words[source + 1] != 4) begin
+          fail($sformatf("%s: model gave %0d and %0d words, not 2 and 4", label, sb.expected_words[source],
+                         sb.expected_words[source + 1]));
         end
-        if (index > 0 && sb.present_log[j].word[63:62] != EVENT_FIRED) begin
-          fail($sformatf("hit cutting a packet after %0d words: word %0d is %s", length, index,
-                         event_text(sb.present_log[j].word)));
+        if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
+          fail($sformatf("%s: transferred %0d edges after the cutting hit, not 1", label,
+                         sb.accept_edge[source + 1] - sb.accept_edge[source]));
         end
-        if (present != FIRST_WORD_EDGE + index || transfer != FIRST_WORD_EDGE + 1 + index) begin
-          fail($sformatf("hit cutting a packet after %0d words: word %0d presented at edge %0d and transferred at %0d, expected %0d and %0d",
-                         length, index, present, transfer, FIRST_WORD_EDGE + index, FIRST_WORD_EDGE + 1 + index));
+        sb.check_cut(source, $sformatf("one-word hit cutting a packet after %0d words, %0d idle cycles", length, idle),
+                     FIRST_WORD_EDGE - 1, 1, 1'b1);
+        sb.check_lone_hit(source + 1, label);
+        if (sb.last_transfer.exists(source + 1)) begin
+          note($sformatf("%s: last word transferred at edge %0d", label,
+                         sb.last_transfer[source + 1] - sb.accept_edge[source + 1]));
         end
-        index++;
       end
-      if (index != 5) fail($sformatf("hit cutting a packet after %0d words: %0d words seen, not 5", length, index));
-      note($sformatf("hit cutting a packet after %0d words: last word transferred at edge %0d", length, transfer));
+    end
+
+    // Any other cutting word stays in HASH for its second decode, so the hit right
+    // behind it waits one cycle in the input buffer
+    note("hit right behind a seed write, an unknown header or a word of type 3 cutting a packet");
+    for (int length = 1; length <= 2; length++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        case (kind)
+          0: label = "seed write";
+          1: label = "unknown header";
+          default: label = "word of type 3";
+        endcase
+        label = $sformatf("%s cutting a packet after %0d words", label, length);
+        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+        source = stim.next_id();
+        case (kind)
+          0: stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
+          1: stim.send({WORD_HEADER, 4'd0, 58'(stim.random.word64())});
+          default: stim.send(stim.reserved_word());
+        endcase
+        stim.send(stim.tag_hit(one, stim.draw(0, SLOTS - 1)));
+        wait_quiet();
+        if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
+          fail($sformatf("hit behind a %s: transferred %0d edges after it, not 1", label,
+                         sb.accept_edge[source + 1] - sb.accept_edge[source]));
+        end
+        sb.check_cut(source, label, FIRST_WORD_EDGE, 1, 1'b0);
+        sb.check_lone_hit(source + 1, $sformatf("hit behind a %s", label), FIRST_WORD_EDGE + 1);
+      end
+    end
+
+    note("hit of field code 6 or 7 cutting a packet");
+    for (int length = 1; length <= 2; length++) begin
+      for (idle = 0; idle <= 2; idle += 2) begin
+        label = $sformatf("hit of cause 3 cutting a packet after %0d words, %0d idle cycles", length, idle);
+        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+        source = stim.next_id();
+        stim.send(hit_word(stim.chance(50), 3'(stim.draw(6, 7)), 8'(stim.random.next()), 10'(stim.draw(0, SLOTS - 1)),
+                           stim.tag_id[four], 24'(stim.random.next())), idle);
+        wait_quiet();
+        if (sb.expected_words[source] != 2) fail($sformatf("%s: model gave %0d words, not 2", label, sb.expected_words[source]));
+        sb.check_cut(source, label, FIRST_WORD_EDGE - 1, 1, 1'b1);
+      end
+    end
+
+    // The header is decoded a second time, so a hit right behind it waits one cycle
+    note("record header cutting a packet, then a hit of four words cutting the new packet");
+    for (int length = 1; length <= 2; length++) begin
+      for (int second = 1; second <= 2; second++) begin
+        foreach (idle_cycles[k]) begin
+          idle = idle_cycles[k];
+          label = $sformatf("header cutting a packet after %0d words", length);
+          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+          if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+          header_source = stim.next_id();
+          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+          if (second == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+          source = stim.next_id();
+          stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1), idle);
+          wait_quiet();
+          sb.check_cut(header_source, label, FIRST_WORD_EDGE, 0, 1'b0);
+          delay = (idle == 0) ? 1 : 0;
+          sb.check_cut(source, $sformatf("%s, four-word hit cutting the new packet after %0d words, %0d idle cycles", label,
+                                         second, idle), FIRST_WORD_EDGE - 1, 4, 1'b1, delay);
+        end
+      end
+    end
+
+    note("headers and reserved words cutting a packet keep the second decode");
+    for (int length = 1; length <= 2; length++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        for (idle = 0; idle <= 2; idle += 2) begin
+          case (kind)
+            0: label = "record header";
+            1: label = "seed write";
+            2: label = "unknown header";
+            default: label = "reserved word";
+          endcase
+          label = $sformatf("%s cutting a packet after %0d words, %0d idle cycles", label, length, idle);
+          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+          if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+          source = stim.next_id();
+          case (kind)
+            0: stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(spare), 47'(stim.random.word64())), idle);
+            1: stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())), idle);
+            2: stim.send({WORD_HEADER, 4'd0, 58'(stim.random.word64())}, idle);
+            default: stim.send(stim.reserved_word(), idle);
+          endcase
+          wait_quiet();
+          sb.check_cut(source, label, FIRST_WORD_EDGE, (kind == 0) ? 0 : 1, 1'b0);
+
+          // Close the record write into the spare bucket, which no hit reads
+          if (kind == 0) begin
+            stim.send(record_data0('0));
+            stim.send(record_data1('0));
+            wait_quiet();
+          end
+        end
+      end
+    end
+
+    // Seed writes fill the queue with evt_ready low, then a packet is cut by a hit of one
+    // word or of four, with seed writes right behind, or by a hit of one word or of four
+    // with a hit of four right behind. The admission model gives the edge of every
+    // transfer while evt_ready stays low. Once it rises, every word must arrive in stream
+    // order. Two hits of four words behind a count of 24 would need 33 queue words.
+    note("hits cutting a packet at a nearly full event queue with evt_ready low");
+    admission = new();
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int length = 1; length <= 2; length++) begin
+        for (int fill = 20; fill <= 27; fill++) begin
+          case (kind)
+            0: label = "one-word hit";
+            1: label = "four-word hit";
+            2: label = "one-word hit with a four-word hit behind it";
+            default: label = "four-word hit with a four-word hit behind it";
+          endcase
+          label = $sformatf("%s cutting a packet after %0d words at fill %0d", label, length, fill);
+          ready_mode = 1;
+          step(2);
+          accepted_before = sb.accepted_count;
+          checked_before = int'(sb.words_checked);
+          for (int i = 0; i < fill; i++) stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
+          start = cycle;
+          while ((stim.offers.size() > 0 || offer_busy) && cycle - start < 200) step();
+          step(20);
+
+          // Queue the group, with each word's event count from the model
+          group.delete();
+          group.push_back(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+          if (length == 2) group.push_back(record_data0(stim.always_record(four, stim.new_rule())));
+          group.push_back(stim.tag_hit((kind % 2 == 1) ? four : one, stim.draw(0, SLOTS - 1)));
+          if (kind >= 2) group.push_back(stim.tag_hit(four, stim.draw(0, SLOTS - 1)));
+          for (int i = 0; i < 6; i++) group.push_back(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
+          trial.copy_from(stim.plan);
+          produced.delete();
+          chained.delete();
+          foreach (group[i]) begin
+            chains_before = trial.chains;
+            trial.apply(group[i]);
+            produced.push_back(trial.produced.size());
+            chained.push_back(trial.chains != chains_before);
+            trial.produced.delete();
+            trial.produced_chained.delete();
+          end
+          if (produced[length] != ((kind % 2 == 1) ? 5 : 2)) begin
+            fail($sformatf("%s: model gave %0d words for the hit and its cause 4 event", label, produced[length]));
+          end
+          source = stim.next_id();
+          foreach (group[i]) stim.send(group[i]);
+          step(60);
+
+          // Compare the transfer edges, counted from the header's
+          admission.predict(group, produced, chained, fill - 2, 50, predicted);
+          if (admission.peak > QUEUE_WORDS) begin
+            fail($sformatf("%s: the admission rule let the reservation count reach %0d, over the queue's %0d words", label,
+                           admission.peak, QUEUE_WORDS));
+          end
+
+          // Check the input buffer and every transfer edge
+          if (hit_ready !== (admission.buffer.size() < 2)) begin
+            fail($sformatf("%s: hit_ready %b with %0d words in the input buffer", label, hit_ready, admission.buffer.size()));
+          end
+          foreach (group[i]) begin
+            observed = -1;
+            if (source + i < sb.accepted_count) observed = int'(sb.accept_edge[source + i] - sb.accept_edge[source]);
+            if (observed >= 50) observed = -1;
+            if (observed != predicted[i]) begin
+              fail($sformatf("%s: word %0d of the group transferred at edge %0d, the admission rule gives %0d", label, i,
+                             observed, predicted[i]));
+            end
+          end
+          ready_mode = 0;
+          wait_quiet(1000);
+
+          // Count the words against the model's answer to every word taken
+          due = 0;
+          for (int s = accepted_before; s < sb.accepted_count; s++) due += sb.expected_words[s];
+          delivered = int'(sb.words_checked) - checked_before;
+          if (delivered != due) fail($sformatf("%s: %0d event words delivered, %0d due", label, delivered, due));
+          if (fill == 22 || fill == 26) begin
+            note($sformatf("%s: %0d words delivered, group transfers at edges %0d to %0d, count up to %0d", label, delivered,
+                           predicted[0], predicted[group.size() - 1], admission.peak));
+          end
+        end
+      end
+    end
+
+    // rst_n falls so that the core reset edge comes one to three edges after the edge at
+    // which the cutting hit transfers, that is, at the end of the cycle in which the hit
+    // is decoded or later. Every word taken and every event owed is lost.
+    note("core reset at the cut of a packet by a hit of four words");
+    for (int length = 1; length <= 2; length++) begin
+      for (int after = 0; after <= 2; after++) begin
+        label = $sformatf("core reset at edge %0d of a hit cutting a packet after %0d words", after + 1, length);
+        ready_mode = 0;
+        header_source = stim.next_id();
+        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+        source = stim.next_id();
+        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
+        stim.send(stim.tag_hit(one, stim.draw(0, SLOTS - 1)));
+
+        // Find the edge before the header's transfer
+        start = cycle;
+        step();
+        while (!(offer_busy && sb.accepted_count == header_source) && cycle - start < 100) step();
+        if (length + after > 1) step(length + after - 1);
+        #(0.3 * period_ns - 0.001);
+        fall_cycle = cycle;
+        hold_core_reset(RESET_MIN_CYCLES);
+        reset_edge = fall_cycle + RESET_CATCH_EDGE + 2;
+        if (source >= sb.accepted_count || sb.accept_edge[source] != reset_edge - 1 - after) begin
+          fail($sformatf("%s: the hit did not transfer at edge %0d before the core reset edge %0d", label, after + 1,
+                         reset_edge));
+        end
+        wait_ready();
+        if (sb.first_present.exists(source)) fail($sformatf("%s: an event of the cut was delivered", label));
+        check_fresh(label);
+
+        // Build the tables again and cut a packet as usual
+        stim.write_seeds_random();
+        write_cut_tags(four, one);
+        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
+        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
+        source = stim.next_id();
+        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
+        wait_quiet();
+        sb.check_cut(source, $sformatf("four-word hit cutting a packet after %0d words, after a reset", length),
+                     FIRST_WORD_EDGE - 1, 4, 1'b1);
+      end
     end
     sb.log_presents = 1'b0;
   endtask
