// Straubing-DRE stimulus and scoreboard

package dre_bench_pkg;
  import dre_model_pkg::*;

  // Edge after a lone hit's transfer at which its first event word is presented, and
  // the last edge at which any of its words may transfer
  localparam int FIRST_WORD_EDGE = 6;
  localparam int LATENCY_LIMIT = 10;

  // Progress and errors
  class dre_report;
    static string test_name = "";
    static longint cycle = 0;
    static int error_count = 0;
    static bit finished = 1'b0;

    static function void note(string text);
      $display("[%0d] %s: %s", cycle, test_name, text);
    endfunction

    static function void verdict();
      if (finished) return;
      finished = 1'b1;
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    endfunction

    static function void fail(string text);
      error_count++;
      if (error_count <= 40) $display("[%0d] ERROR %s: %s", cycle, test_name, text);
      if (error_count == 200) begin
        $display("[%0d] %s: stopped after 200 errors", cycle, test_name);
        verdict();
      end
    endfunction
  endclass

  typedef struct {
    bit [63:0] word;
    int gap;
  } offer_t;

  typedef struct {
    bit [63:0] word;
    int source;
    bit chained;
  } expect_t;

  typedef struct {
    int source;
    longint edge_number;
    longint transfer_edge;
    bit [63:0] word;
  } present_t;

  // Words to offer, with a plan model that has taken every queued word
  class dre_stimulus;
    dre_model plan;
    dre_random random;
    offer_t offers [$];
    int planned_count;
    int avoid_bucket;

    bit [2:0] tag_field [$];
    bit [15:0] tag_id [$];
    bit [7:0] tag_bucket [$];
    bit bucket_taken [BUCKETS];
    bit [3:0][2:0] need_field;
    bit [3:0][14:0] need_positions;
    int slot_pool [$];

    function new(int seed, int avoid);
      plan = new();
      random = new(64'(seed));
      planned_count = 0;
      avoid_bucket = avoid;
    endfunction

    function void send(bit [63:0] word, int gap = 0);
      offer_t item;
      item.word = word;
      item.gap = gap;
      offers.push_back(item);
      plan.apply(word);
      plan.produced.delete();
      plan.produced_chained.delete();
      planned_count++;
    endfunction

    // Source number that the next queued word will get when it transfers
    function int next_id();
      return planned_count;
    endfunction

    function void resync(dre_model model, bit busy, bit [63:0] busy_word);
      plan.copy_from(model);
      if (busy) plan.apply(busy_word);
      foreach (offers[i]) plan.apply(offers[i].word);
      plan.produced.delete();
      plan.produced_chained.delete();
    endfunction

    function void flush(dre_model model, bit busy, bit [63:0] busy_word);
      planned_count -= offers.size();
      offers.delete();
      resync(model, busy, busy_word);
    endfunction

    function int draw(int low, int high);
      return random.between(low, high);
    endfunction

    function bit chance(int percent);
      return random.chance(percent);
    endfunction

    function bit [11:0] new_rule();
      return 12'(random.next());
    endfunction

    // Tags with buckets of their own
    function void clear_tags();
      tag_field.delete();
      tag_id.delete();
      tag_bucket.delete();
      foreach (bucket_taken[b]) bucket_taken[b] = 1'b0;
      if (avoid_bucket >= 0) bucket_taken[avoid_bucket] = 1'b1;
    endfunction

    function int add_tag(bit [2:0] field);
      bit [15:0] id;
      bit [7:0] index;
      int tries;
      // Keep loops here as plain while loops: a do-while body in a class method loses its
      // assignments in the Verilator release this bench is built with
      id = 16'(random.next());
      index = plan.bucket(field, id);
      tries = 1;
      while (bucket_taken[index] && tries < 4000) begin
        id = 16'(random.next());
        index = plan.bucket(field, id);
        tries++;
      end
      if (bucket_taken[index]) dre_report::fail("no free bucket left for a new tag");
      bucket_taken[index] = 1'b1;
      tag_field.push_back(field);
      tag_id.push_back(id);
      tag_bucket.push_back(index);
      return tag_field.size() - 1;
    endfunction

    function void add_fixed_tag(bit [2:0] field, bit [15:0] id);
      tag_field.push_back(field);
      tag_id.push_back(id);
      tag_bucket.push_back(plan.bucket(field, id));
    endfunction

    function bit [7:0] take_bucket();
      bit [7:0] index;
      index = 8'(random.next());
      while (bucket_taken[index]) index = 8'(random.next());
      bucket_taken[index] = 1'b1;
      return index;
    endfunction

    function int any_tag();
      return draw(0, tag_field.size() - 1);
    endfunction

    // Fill unused required hits with noise, field codes 6 and 7 included
    function void need_clear();
      need_field = 12'(random.next());
      need_positions = 60'(random.word64());
    endfunction

    function void need_tag(int k, int tag);
      need_field[k] = tag_field[tag];
      need_positions[k] = plan.positions(tag_id[tag]);
    endfunction

    function bit [127:0] record_of(int tag, bit [11:0] rule, int count);
      return make_record(1'b1, tag_field[tag], tag_id[tag], rule, 3'(count), need_field, need_positions);
    endfunction

    function bit [127:0] always_record(int tag, bit [11:0] rule);
      need_clear();
      return record_of(tag, rule, 0);
    endfunction

    // Packets
    function void write_record(int way, bit [7:0] index, bit [127:0] record, int gap = 0);
      send(record_header(3'(way), index, 47'(random.word64())), gap);
      send(record_data0(record));
      send(record_data1(record, 8'(random.next())));
    endfunction

    function void write_seeds_random();
      for (int f = 0; f < 3; f++) begin
        for (int r = 0; r < 16; r++) send(seed_word(2'(f), 5'(r), 8'(random.next()), 43'(random.word64())));
      end
      for (int r = 0; r < 19; r++) send(seed_word(2'd3, 5'(r), 8'(random.next()), 43'(random.word64())));
    endfunction

    function bit [7:0] seed_value(int function_index, int row);
      if (function_index == 3) return (row < 19) ? plan.bucket_seed[row] : 8'(random.next());
      return (row < 16) ? 8'(plan.position_seed[function_index][row]) : 8'(random.next());
    endfunction

    // Four records a tag: one always fires, two follow the flow history, one never fires
    function void write_probe_records(int tag);
      bit [127:0] record;
      int count;
      write_record(0, tag_bucket[tag], always_record(tag, new_rule()));
      for (int w = 1; w <= 2; w++) begin
        need_clear();
        count = draw(1, 4);
        for (int k = 0; k < count; k++) need_tag(k, any_tag());
        if (chance(40)) need_tag(0, tag);
        write_record(w, tag_bucket[tag], record_of(tag, new_rule(), count));
      end
      record = always_record(tag, new_rule());
      case (draw(0, 2))
        0: record[0] = 1'b0;
        1: record[16:1] = record[16:1] ^ (16'd1 << draw(0, 15));
        default: record[19:17] = 3'((int'(record[19:17]) + 1) % FIELDS);
      endcase
      write_record(3, tag_bucket[tag], record);
    endfunction

    function void configure_probe(int total);
      clear_tags();
      for (int i = 0; i < total; i++) void'(add_tag(3'(i % FIELDS)));
      for (int t = 0; t < total; t++) write_probe_records(t);
    endfunction

    // Words
    function bit [63:0] tag_hit(int tag, int slot, bit start = 1'b0);
      return hit_word(start, tag_field[tag], 8'(random.next()), 10'(slot), tag_id[tag], 24'(random.next()));
    endfunction

    function bit [63:0] probe_hit(int slot, int start_percent = 0);
      return tag_hit(any_tag(), slot, chance(start_percent));
    endfunction

    function bit [63:0] reserved_word();
      return {WORD_RESERVED, 62'(random.word64())};
    endfunction

    function bit [63:0] data_word();
      return {WORD_DATA, 62'(random.word64())};
    endfunction

    function bit [63:0] unknown_header();
      bit [3:0] opcode;
      opcode = 4'(random.next());
      while (opcode == OP_RECORD || opcode == OP_SEED) opcode = 4'(random.next());
      return {WORD_HEADER, opcode, 58'(random.word64())};
    endfunction

    function int pool_slot();
      if (slot_pool.size() == 0) return draw(0, SLOTS - 1);
      return slot_pool[draw(0, slot_pool.size() - 1)];
    endfunction

    // Bit probes
    // These seeds make positions 1 and 2 equal to ID bits 4:0 XOR 9:5 and position 0
    // equal to ID bits 4:0, so a hit sets two chosen bits of its segment, or one bit
    // when ID bits 9:5 are clear. Bucket rows 10 to 15 are independent, so the 63
    // probe IDs of one field and bit land in 63 different buckets.
    bit [2:0] probe_field;
    bit [4:0] probe_bit;
    bit [15:0] probe_id [$];

    function void write_seeds_direct();
      bit [4:0] value;
      for (int f = 0; f < 3; f++) begin
        for (int r = 0; r < 16; r++) begin
          value = '0;
          if (r < 5) value = 5'(1 << r);
          else if (r < 10 && f > 0) value = 5'(1 << (r - 5));
          send(seed_word(2'(f), 5'(r), {3'(random.next()), value}, 43'(random.word64())));
        end
      end
      for (int r = 0; r < 19; r++) begin
        send(seed_word(2'd3, 5'(r), (r >= 10 && r < 16) ? 8'(1 << (r - 10)) : 8'(random.next()), 43'(random.word64())));
      end
    endfunction

    function bit [63:0] pair_hit(int slot, int field, int first, int second, bit [7:0] sequence_number);
      return hit_word(1'b0, 3'(field), sequence_number, 10'(slot), {6'd0, 5'(first ^ second), 5'(first)},
                      24'(random.next()));
    endfunction

    // Writer hits that build the given segments in a fresh flow, in random order
    bit [63:0] words [$];

    function void pattern_hits(int slot, bit [5:0][31:0] pattern);
      bit [7:0] sequence_number;
      int ones [$];
      int pick;
      bit [63:0] swap;
      words.delete();
      sequence_number = 8'(random.next());
      for (int f = 0; f < FIELDS; f++) begin
        ones.delete();
        for (int b = 0; b < 32; b++) begin
          if (pattern[f][b]) ones.push_back(b);
        end
        for (int i = 0; i < ones.size(); i += 2) begin
          words.push_back(pair_hit(slot, f, ones[i], ones[(i + 1 < ones.size()) ? i + 1 : i], sequence_number));
        end
      end
      for (int i = words.size() - 1; i > 0; i--) begin
        pick = draw(0, i);
        swap = words[i];
        words[i] = words[pick];
        words[pick] = swap;
      end
      words[0][61] = 1'b1;
    endfunction

    // Segments with both values in every segment
    function bit [5:0][31:0] random_pattern();
      bit [5:0][31:0] pattern;
      for (int f = 0; f < FIELDS; f++) begin
        pattern[f] = random.next();
        while (pattern[f] == '0 || pattern[f] == '1) pattern[f] = random.next();
      end
      return pattern;
    endfunction

    // One record for each of the 192 segment bits, four to a bucket
    // Record q reads bit (q + shift) mod 192 as its required hit number level, behind
    // required hits on the trigger's own bit, which the probe hit itself sets. Stamps
    // are equal within a probed flow, so the order check always passes.
    function void write_bit_probes(int field, int bit_index, int shift, int level);
      bit [7:0] index;
      bit [15:0] id;
      bit [127:0] record;
      int pair;
      probe_field = 3'(field);
      probe_bit = 5'(bit_index);
      probe_id.delete();
      clear_tags();
      for (int t = 1; t < 64 && probe_id.size() < 48; t++) begin
        id = {6'(t), 5'd0, 5'(bit_index)};
        index = plan.bucket(3'(field), id);
        if (!bucket_taken[index]) begin
          bucket_taken[index] = 1'b1;
          probe_id.push_back(id);
        end
      end
      if (probe_id.size() < 48) dre_report::fail($sformatf("only %0d probe buckets free", probe_id.size()));
      for (int q = 0; q < 4 * probe_id.size(); q++) begin
        pair = (q + shift) % 192;
        need_clear();
        for (int k = 0; k < level; k++) begin
          need_field[k] = 3'(field);
          need_positions[k] = {3{5'(bit_index)}};
        end
        need_field[level] = 3'(pair / 32);
        need_positions[level] = {3{5'(pair % 32)}};
        record = make_record(1'b1, 3'(field), probe_id[q / 4], 12'(pair + 256 * (level + 1)), 3'(level + 1),
                             need_field, need_positions);
        write_record(q % 4, plan.bucket(3'(field), probe_id[q / 4]), record);
      end
    endfunction

    function bit [63:0] probe_word(int slot, int probe);
      return hit_word(1'b0, probe_field, 8'(random.next()), 10'(slot), probe_id[probe], 24'(random.next()));
    endfunction

    // Read every segment bit of the given flows, with their probe hits mixed at random
    function void read_bits(int slots [$]);
      int left [$];
      int pick;
      foreach (slots[i]) left.push_back(probe_id.size());
      while (left.sum() > 0) begin
        pick = draw(0, slots.size() - 1);
        while (left[pick] == 0) pick = (pick + 1) % slots.size();
        left[pick]--;
        send(probe_word(slots[pick], (left[pick] + 7 * pick) % probe_id.size()));
      end
    endfunction

    // One item of mixed traffic: hits, packets, errors
    function void send_random_item(int gap_percent = 25);
      int choice;
      int gap;
      gap = chance(gap_percent) ? draw(1, 3) : 0;
      choice = draw(0, 99);
      if (choice < 60) begin
        send(probe_hit(pool_slot(), 5), gap);
      end else if (choice < 66) begin
        send(hit_word(chance(5), 3'(draw(0, 5)), 8'(random.next()), 10'(pool_slot()), 16'(random.next()),
                      24'(random.next())), gap);
      end else if (choice < 68) begin
        send(hit_word(chance(50), 3'(draw(6, 7)), 8'(random.next()), 10'(pool_slot()), 16'(random.next()),
                      24'(random.next())), gap);
      end else if (choice < 78) begin
        bit [127:0] record;
        bit [7:0] index;
        int count;
        int way;
        need_clear();
        count = draw(0, 4);
        for (int k = 0; k < count; k++) need_tag(k, any_tag());
        record = record_of(any_tag(), new_rule(), count);
        if (chance(20)) record = set_chain(record, 1'b1, 8'(random.next()));
        if (chance(4)) record[34:32] = 3'(draw(5, 7));
        if (chance(3)) record[19:17] = 3'(draw(6, 7));
        index = chance(70) ? tag_bucket[any_tag()] : 8'(random.next());
        way = chance(4) ? draw(WAYS, 7) : draw(0, WAYS - 1);
        if (avoid_bucket >= 0 && int'(index) == avoid_bucket) index = index + 8'd1;
        write_record(way, index, record, gap);
      end else if (choice < 81) begin
        int function_index;
        int row;
        bit [7:0] value;
        function_index = draw(0, 3);
        row = chance(8) ? draw(16, 31) : draw(0, function_index == 3 ? 18 : 15);
        value = chance(25) ? 8'(random.next()) : seed_value(function_index, row);
        send(seed_word(2'(function_index), 5'(row), value, 43'(random.word64())), gap);
      end else if (choice < 85) begin
        send(record_header(3'(draw(0, WAYS - 1)), 8'(random.next()), 47'(random.word64())), gap);
        if (chance(50)) send(data_word());
      end else if (choice < 88) begin
        send(reserved_word(), gap);
      end else if (choice < 91) begin
        send(data_word(), gap);
      end else if (choice < 94) begin
        send(unknown_header(), gap);
      end else begin
        send(probe_hit(pool_slot(), 50), gap);
      end
    endfunction
  endclass

  // Expected event words in stream order, and when each was presented
  class dre_scoreboard;
    dre_model model;
    expect_t expected [$];
    int accepted_count;
    longint accept_edge [$];
    realtime accept_time [$];
    bit source_chained [$];
    int expected_words [$];
    longint first_present [int];
    longint last_present [int];
    longint last_transfer [int];
    present_t present_log [$];
    bit log_presents;
    bit debug;
    longint words_checked;
    int dropped_words;
    bit [63:0] accepted_word [$];
    bit keep_snapshots;
    dre_model snapshots [$];

    function new();
      model = new();
      accepted_count = 0;
      log_presents = 1'b0;
      debug = 1'b0;
      keep_snapshots = 1'b0;
      words_checked = 0;
      dropped_words = 0;
    endfunction

    function void accept(bit [63:0] word, longint edge_number, realtime time_ns);
      int source;
      int chains_before;
      source = accepted_count;
      accepted_count++;
      accepted_word.push_back(word);
      if (keep_snapshots) begin
        dre_model snapshot;
        snapshot = new();
        snapshot.copy_from(model);
        snapshots.push_back(snapshot);
        if (snapshots.size() > 3) void'(snapshots.pop_front());
      end
      accept_edge.push_back(edge_number);
      accept_time.push_back(time_ns);
      chains_before = model.chains;
      model.apply(word);
      source_chained.push_back(model.chains != chains_before);
      expected_words.push_back(model.produced.size());
      for (int i = 0; i < model.produced.size(); i++) begin
        expect_t item;
        item.word = model.produced[i];
        item.source = source;
        item.chained = model.produced_chained[i];
        expected.push_back(item);
      end
      model.produced.delete();
      model.produced_chained.delete();
      if (debug) dre_report::note($sformatf("word %0d accepted: %h", source, word));
    endfunction

    function void check(bit [63:0] word, longint present_edge, longint transfer_edge);
      expect_t head;
      if (expected.size() == 0) begin
        dre_report::fail($sformatf("extra event word %h (%s)", word, event_text(word)));
        return;
      end
      head = expected.pop_front();
      if (word !== head.word) begin
        dre_report::fail($sformatf("event mismatch for word %0d accepted at edge %0d: expected %h (%s), seen %h (%s)",
                                   head.source, accept_edge[head.source], head.word, event_text(head.word),
                                   word, event_text(word)));
      end
      words_checked++;
      if (debug) dre_report::note($sformatf("word %0d gave %s, presented at edge %0d", head.source,
                                            event_text(word), present_edge));
      if (!first_present.exists(head.source)) first_present[head.source] = present_edge;
      last_present[head.source] = present_edge;
      last_transfer[head.source] = transfer_edge;
      if (log_presents) begin
        present_t entry;
        entry.source = head.source;
        entry.edge_number = present_edge;
        entry.transfer_edge = transfer_edge;
        entry.word = word;
        present_log.push_back(entry);
      end
    endfunction

    // The last words accepted wait in the input buffer through a memory BIST run: take them again after the clear
    function void replay_after_clear(int count);
      int first;
      expect_t kept [$];
      first = accepted_count - count;
      if (count > snapshots.size()) begin
        dre_report::fail("no model snapshot for the words held through the run");
        return;
      end
      foreach (expected[i]) begin
        if (expected[i].source < first) kept.push_back(expected[i]);
      end
      expected = kept;
      model.copy_from(snapshots[snapshots.size() - count]);
      model.clear_memories();
      for (int source = first; source < accepted_count; source++) begin
        int chains_before;
        chains_before = model.chains;
        model.apply(accepted_word[source]);
        source_chained[source] = model.chains != chains_before;
        expected_words[source] = model.produced.size();
        for (int i = 0; i < model.produced.size(); i++) begin
          expect_t item;
          item.word = model.produced[i];
          item.source = source;
          item.chained = model.produced_chained[i];
          expected.push_back(item);
        end
        model.produced.delete();
        model.produced_chained.delete();
      end
      snapshots.delete();
    endfunction

    function void core_reset();
      dropped_words += expected.size();
      expected.delete();
      model.core_reset();
    endfunction

    function string missing();
      if (expected.size() == 0) return "nothing";
      return $sformatf("%0d words, first %h (%s) of word %0d accepted at edge %0d", expected.size(), expected[0].word,
                       event_text(expected[0].word), expected[0].source, accept_edge[expected[0].source]);
    endfunction

    // Rules-fired words of a hit sent alone with evt_ready high: the first presented at
    // first_latency, the rest right behind it, each taken at the edge after it appears
    function void check_lone_hit(int source, string label, int first_latency = FIRST_WORD_EDGE);
      int total;
      longint latency;
      longint transfer;
      total = 0;
      foreach (present_log[i]) begin
        if (present_log[i].source == source && present_log[i].word[63:62] == EVENT_FIRED) begin
          latency = present_log[i].edge_number - accept_edge[source];
          transfer = present_log[i].transfer_edge - accept_edge[source];
          if (transfer > LATENCY_LIMIT) begin
            dre_report::fail($sformatf("%s: event word %0d transferred %0d cycles after its hit", label, total, transfer));
          end
          if (latency != first_latency + total) begin
            dre_report::fail($sformatf("%s: event word %0d presented at cycle %0d, expected %0d", label, total,
                                       latency, first_latency + total));
          end
          if (transfer != latency + 1) begin
            dre_report::fail($sformatf("%s: event word %0d presented at cycle %0d but transferred at %0d", label,
                                       total, latency, transfer));
          end
          total++;
        end
      end
      if (total == 0) dre_report::fail($sformatf("%s: no rule fired", label));
    endfunction

    // Events of a word that cuts a packet short, in stream order: the cause 4 event,
    // then the word's own events right behind it. The presented edges are counted from
    // the word's transfer, and delay adds the cycles that the word waited for HASH.
    // Only the first edge that is off is reported, and every late word of a hit.
    function void check_cut(int source, string label, int cause_present, int own_words, bit bounded, int delay = 0);
      int index;
      longint present;
      longint transfer;
      longint expect_present;
      bit mismatch;
      index = 0;
      mismatch = 1'b0;
      foreach (present_log[i]) begin
        if (present_log[i].source != source) continue;
        present = present_log[i].edge_number - accept_edge[source];
        transfer = present_log[i].transfer_edge - accept_edge[source];
        if (index == 0 && present_log[i].word[63:58] != {EVENT_ERROR, CAUSE_CUT}) begin
          dre_report::fail($sformatf("%s: first event %s, not the cause 4 event", label, event_text(present_log[i].word)));
        end
        if (index > 0 && present_log[i].word[63:58] == {EVENT_ERROR, CAUSE_CUT}) begin
          dre_report::fail($sformatf("%s: cause 4 event again as word %0d", label, index));
        end
        expect_present = cause_present + delay + index;
        if (bounded && index > 0 && transfer > LATENCY_LIMIT + delay) begin
          dre_report::fail($sformatf("%s: word %0d of the hit transferred at edge %0d, after edge %0d", label, index - 1,
                                     transfer, LATENCY_LIMIT + delay));
        end else if (!mismatch && (present != expect_present || transfer != expect_present + 1)) begin
          mismatch = 1'b1;
          dre_report::fail($sformatf("%s: %s presented at edge %0d and transferred at %0d, expected %0d and %0d", label,
                                     (index == 0) ? "cause 4 event" : $sformatf("own word %0d", index - 1),
                                     present, transfer, expect_present, expect_present + 1));
        end
        index++;
      end
      if (index != own_words + 1) begin
        dre_report::fail($sformatf("%s: %0d event words seen, expected the cause 4 event and %0d more", label, index,
                                   own_words));
      end
    endfunction

    // First rules-fired word of each hit, by source
    function void first_fired(ref longint edges [int]);
      edges.delete();
      foreach (present_log[i]) begin
        if (present_log[i].word[63:62] == EVENT_FIRED && !edges.exists(present_log[i].source)) begin
          edges[present_log[i].source] = present_log[i].edge_number;
        end
      end
    endfunction
  endclass

endpackage
