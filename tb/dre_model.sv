// Straubing-DRE reference model

package dre_model_pkg;

  // Candidate ways of the default build. The bench cannot read the design's
  // package, so this must follow any change of the way count.
  localparam int WAYS = 4;
  localparam int SLOTS = 1024;
  localparam int BUCKETS = 256;
  localparam int FIELDS = 6;

  // hit stream word types
  localparam bit [1:0] WORD_HIT = 2'd0;
  localparam bit [1:0] WORD_HEADER = 2'd1;
  localparam bit [1:0] WORD_DATA = 2'd2;
  localparam bit [1:0] WORD_RESERVED = 2'd3;

  // header opcodes
  localparam bit [3:0] OP_RECORD = 4'd1;
  localparam bit [3:0] OP_SEED = 4'd2;

  // event types
  localparam bit [1:0] EVENT_FIRED = 2'd0;
  localparam bit [1:0] EVENT_ACK = 2'd1;
  localparam bit [1:0] EVENT_ERROR = 2'd2;

  // error causes
  localparam bit [3:0] CAUSE_RESERVED = 4'd1;
  localparam bit [3:0] CAUSE_OPCODE = 4'd2;
  localparam bit [3:0] CAUSE_FIELD = 4'd3;
  localparam bit [3:0] CAUSE_CUT = 4'd4;
  localparam bit [3:0] CAUSE_ARGUMENT = 4'd5;
  localparam bit [3:0] CAUSE_DATA = 4'd6;

  // TAP instructions and identification
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_RUN = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE = 32'h1D7E006F;

  // Random numbers
  class dre_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 64'd0) state = 64'd1;
      void'(next());
    endfunction

    // Step a xorshift64* generator so that stimulus is the same in every simulator
    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'd2685821657736338717;
      return product[63:32];
    endfunction

    function int between(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return between(0, 99) < percent;
    endfunction

    function bit [63:0] word64();
      return {next(), next()};
    endfunction
  endclass

  // Word builders
  function automatic bit [63:0] hit_word(bit start, bit [2:0] field, bit [7:0] sequence_number,
                                         bit [9:0] slot, bit [15:0] hit_id, bit [23:0] spare = 24'd0);
    return {WORD_HIT, start, field, sequence_number, slot, spare, hit_id};
  endfunction

  function automatic bit [63:0] seed_word(bit [1:0] function_index, bit [4:0] row, bit [7:0] value,
                                          bit [42:0] spare = 43'd0);
    return {WORD_HEADER, OP_SEED, function_index, row, spare, value};
  endfunction

  function automatic bit [63:0] record_header(bit [2:0] way, bit [7:0] bucket, bit [46:0] spare = 47'd0);
    return {WORD_HEADER, OP_RECORD, way, bucket, spare};
  endfunction

  function automatic bit [63:0] record_data0(bit [127:0] record);
    return {WORD_DATA, record[61:0]};
  endfunction

  function automatic bit [63:0] record_data1(bit [127:0] record, bit [7:0] spare = 8'd0);
    return {WORD_DATA, spare, record[115:62]};
  endfunction

  // Record fields
  function automatic bit [127:0] make_record(bit valid, bit [2:0] trigger_field, bit [15:0] trigger_id,
                                             bit [11:0] rule, bit [2:0] count,
                                             bit [3:0][2:0] required_field,
                                             bit [3:0][14:0] required_positions,
                                             bit chain_valid = 1'b0, bit [7:0] chain_bucket = 8'd0);
    bit [127:0] record;
    record = '0;
    record[0] = valid;
    record[16:1] = trigger_id;
    record[19:17] = trigger_field;
    record[31:20] = rule;
    record[34:32] = count;
    for (int k = 0; k < 4; k++) begin
      record[35 + 18 * k +: 15] = required_positions[k];
      record[35 + 18 * k + 15 +: 3] = required_field[k];
    end
    record[107] = chain_valid;
    record[115:108] = chain_bucket;
    return record;
  endfunction

  function automatic bit [127:0] set_chain(bit [127:0] record, bit chain_valid, bit [7:0] chain_bucket);
    record[107] = chain_valid;
    record[115:108] = chain_bucket;
    return record;
  endfunction

  function automatic string event_text(bit [63:0] word);
    case (word[63:62])
      EVENT_FIRED:
        return $sformatf("fired n=%0d slot=%0d tag=%0d rules=%0h,%0h,%0h",
                         word[61:60], word[59:50], word[49:40], word[11:0], word[23:12], word[35:24]);
      EVENT_ACK:
        return $sformatf("ack %h", word[61:0]);
      EVENT_ERROR:
        return $sformatf("error cause=%0d bits=%h", word[61:58], word[57:0]);
      default:
        return $sformatf("bad type %h", word);
    endcase
  endfunction

  // Transaction-level model
  class dre_model;
    bit [4:0] position_seed [3][16];
    bit [7:0] bucket_seed [19];
    bit [255:0] flow_context [SLOTS];
    bit [127:0] table_entry [WAYS][BUCKETS];

    int data_expected;
    bit [63:0] packet_header;
    bit [61:0] packet_data0;

    bit [63:0] produced [$];
    bit produced_chained [$];

    int hits;
    int rules_fired;
    int chains;
    int acks;
    int errors;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (position_seed[i, j]) position_seed[i][j] = '0;
      foreach (bucket_seed[i]) bucket_seed[i] = '0;
      clear_memories();
      data_expected = 0;
      packet_header = '0;
      packet_data0 = '0;
      produced.delete();
      produced_chained.delete();
    endfunction

    function void clear_memories();
      foreach (flow_context[i]) flow_context[i] = '0;
      foreach (table_entry[w, b]) table_entry[w][b] = '0;
    endfunction

    function void copy_from(dre_model other);
      position_seed = other.position_seed;
      bucket_seed = other.bucket_seed;
      flow_context = other.flow_context;
      table_entry = other.table_entry;
      data_expected = other.data_expected;
      packet_header = other.packet_header;
      packet_data0 = other.packet_data0;
    endfunction

    // Hash functions
    function bit [4:0] position(int function_index, bit [15:0] hit_id);
      bit [4:0] result;
      result = '0;
      for (int i = 0; i < 16; i++) begin
        if (hit_id[i]) result = result ^ position_seed[function_index][i];
      end
      return result;
    endfunction

    function bit [14:0] positions(bit [15:0] hit_id);
      return {position(2, hit_id), position(1, hit_id), position(0, hit_id)};
    endfunction

    function bit [7:0] bucket(bit [2:0] field, bit [15:0] hit_id);
      bit [18:0] key;
      bit [7:0] result;
      key = {field, hit_id};
      result = '0;
      for (int i = 0; i < 19; i++) begin
        if (key[i]) result = result ^ bucket_seed[i];
      end
      return result;
    endfunction

    // Rule judgement
    function bit fires(bit [127:0] record, bit [255:0] context_bits);
      int count;
      bit [2:0] field;
      bit [2:0] previous_field;
      bit [7:0] difference;
      count = int'(record[34:32]);
      previous_field = '0;
      for (int k = 0; k < count; k++) begin
        bit [17:0] required;
        required = record[35 + 18 * k +: 18];
        field = required[17:15];
        if (field > 3'd5) return 1'b0;
        for (int p = 0; p < 3; p++) begin
          if (!context_bits[32 * field + int'(required[5 * p +: 5])]) return 1'b0;
        end
        if (!context_bits[192 + 9 * field + 8]) return 1'b0;
        if (k > 0) begin
          difference = context_bits[192 + 9 * field +: 8] - context_bits[192 + 9 * previous_field +: 8];
          if (difference >= 8'd128) return 1'b0;
        end
        previous_field = field;
      end
      return 1'b1;
    endfunction

    function void emit_bucket(bit [7:0] index, bit [2:0] field, bit [15:0] hit_id,
                              bit [9:0] slot, bit [255:0] context_bits, bit from_chain);
      bit [11:0] fired [$];
      for (int w = 0; w < WAYS; w++) begin
        bit [127:0] record;
        record = table_entry[w][index];
        if (record[0] && record[19:17] == field && record[16:1] == hit_id && fires(record, context_bits)) begin
          fired.push_back(record[31:20]);
        end
      end
      rules_fired += fired.size();
      while (fired.size() > 0) begin
        bit [63:0] word;
        int take;
        take = (fired.size() > 3) ? 3 : fired.size();
        word = '0;
        word[63:62] = EVENT_FIRED;
        word[61:60] = 2'(take);
        word[59:50] = slot;
        word[49:40] = context_bits[255:246];
        for (int r = 0; r < take; r++) begin
          word[12 * r +: 12] = fired.pop_front();
        end
        produced.push_back(word);
        produced_chained.push_back(from_chain);
      end
    endfunction

    function void emit_error(bit [3:0] cause, bit [57:0] bits);
      errors++;
      produced.push_back({EVENT_ERROR, cause, bits});
      produced_chained.push_back(1'b0);
    endfunction

    function void emit_ack(bit [63:0] header);
      acks++;
      produced.push_back({EVENT_ACK, header[61:0]});
      produced_chained.push_back(1'b0);
    endfunction

    // Hit processing
    function void apply_hit(bit [63:0] word);
      bit [2:0] field;
      bit [15:0] hit_id;
      bit [9:0] slot;
      bit [255:0] context_bits;
      bit [7:0] index;
      bit chained;
      bit [7:0] chain_index;

      field = word[60:58];
      hit_id = word[15:0];
      slot = word[49:40];
      if (field > 3'd5) begin
        emit_error(CAUSE_FIELD, word[57:0]);
        return;
      end
      hits++;

      context_bits = flow_context[slot];
      if (word[61]) begin
        context_bits[245:0] = '0;
        context_bits[255:246] = context_bits[255:246] + 10'd1;
      end
      for (int p = 0; p < 3; p++) begin
        context_bits[32 * field + int'(position(p, hit_id))] = 1'b1;
      end
      if (!context_bits[192 + 9 * field + 8]) begin
        context_bits[192 + 9 * field + 8] = 1'b1;
        context_bits[192 + 9 * field +: 8] = word[57:50];
      end
      flow_context[slot] = context_bits;

      index = bucket(field, hit_id);
      emit_bucket(index, field, hit_id, slot, context_bits, 1'b0);

      chained = 1'b0;
      chain_index = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (!chained && table_entry[w][index][0] && table_entry[w][index][107]) begin
          chained = 1'b1;
          chain_index = table_entry[w][index][115:108];
        end
      end
      if (chained) begin
        chains++;
        emit_bucket(chain_index, field, hit_id, slot, context_bits, 1'b1);
      end
    endfunction

    // Record write check and commit
    function void finish_record(bit [53:0] data1);
      bit [127:0] record;
      bit [2:0] way;
      bit [7:0] index;
      bit bad;
      record = {12'd0, data1, packet_data0};
      way = packet_header[57:55];
      index = packet_header[54:47];
      bad = (int'(way) >= WAYS) || (record[34:32] > 3'd4) || (record[19:17] > 3'd5);
      for (int k = 0; k < 4; k++) begin
        if (k < int'(record[34:32]) && record[35 + 18 * k + 15 +: 3] > 3'd5) bad = 1'b1;
      end
      if (bad) begin
        emit_error(CAUSE_ARGUMENT, packet_header[57:0]);
      end else begin
        table_entry[way][index] = record;
        emit_ack(packet_header);
      end
    endfunction

    function void apply_header(bit [63:0] word);
      bit [1:0] function_index;
      bit [4:0] row;
      case (word[61:58])
        OP_RECORD: begin
          packet_header = word;
          data_expected = 2;
        end
        OP_SEED: begin
          function_index = word[57:56];
          row = word[55:51];
          if (function_index == 2'd3 ? row > 5'd18 : row > 5'd15) begin
            emit_error(CAUSE_ARGUMENT, word[57:0]);
          end else begin
            if (function_index == 2'd3) bucket_seed[row] = word[7:0];
            else position_seed[function_index][row] = word[4:0];
            emit_ack(word);
          end
        end
        default: emit_error(CAUSE_OPCODE, word[57:0]);
      endcase
    endfunction

    // Take one accepted word in stream order
    function void apply(bit [63:0] word);
      if (data_expected > 0 && word[63:62] != WORD_DATA) begin
        emit_error(CAUSE_CUT, packet_header[57:0]);
        data_expected = 0;
      end
      case (word[63:62])
        WORD_HIT: apply_hit(word);
        WORD_HEADER: apply_header(word);
        WORD_DATA: begin
          if (data_expected == 2) begin
            packet_data0 = word[61:0];
            data_expected = 1;
          end else if (data_expected == 1) begin
            data_expected = 0;
            finish_record(word[53:0]);
          end else begin
            emit_error(CAUSE_DATA, word[57:0]);
          end
        end
        default: emit_error(CAUSE_RESERVED, word[57:0]);
      endcase
    endfunction
  endclass

  // Event queue depth, without the output buffer
  localparam int QUEUE_WORDS = 32;

  // Admission and reservation count, edge by edge
  // The model starts from a settled block with evt_ready held low: the output buffer
  // holds two words, nothing is in flight, and every later event word stays in the
  // count. Words are offered back to back from edge 0 on. Each word comes with the
  // number of event words that the transaction model gives it and whether its bucket
  // chains. A hit that cuts a packet adds its cause 4 word and its own words at the
  // edge at which it leaves HASH. HASH takes a word at that edge only while the count
  // loaded at the edge before is one below the general bound, because that count
  // does not hold the hit's five words yet.
  class dre_admission;
    localparam int ADMIT_LIMIT = 24;
    localparam int CUT_ADMIT_LIMIT = 23;

    int count;
    int peak;
    int buffer [$];
    int hash_word;
    bit second_decode;
    int chain_edge;
    int packet_left;
    int release_edge [$];
    int release_delta [$];

    function int reserved(bit [63:0] word);
      case (word[63:62])
        WORD_HIT: return (word[60:58] > 3'd5) ? 1 : 4;
        WORD_HEADER: return (word[61:58] == OP_RECORD) ? 0 : 1;
        WORD_DATA: return (packet_left == 2) ? 0 : 1;
        default: return 1;
      endcase
    endfunction

    function void release_at(int edge_number, int delta);
      release_edge.push_back(edge_number);
      release_delta.push_back(delta);
    endfunction

    // Slot of a decoded word that does not cut a packet, leaving HASH at the edge
    function int leave(bit [63:0] word, int produced, bit chained, int edge_number);
      int words;
      words = reserved(word);
      if (word[63:62] == WORD_HEADER && word[61:58] == OP_RECORD) packet_left = 2;
      else if (word[63:62] == WORD_DATA && packet_left > 0) packet_left--;
      else packet_left = 0;
      if (chained) begin
        chain_edge = edge_number;
        release_at(edge_number + 6, produced - words);
      end else begin
        release_at(edge_number + 5, produced - words);
      end
      return words;
    endfunction

    // Transfer edge of every word, or -1 for a word still waiting after the last edge
    function void predict(bit [63:0] words [$], int produced [$], bit chained [$], int start_count, int edges,
                          ref int transfer [$]);
      int offered;
      int added;
      int count_before;
      bit hold;
      bit [63:0] word;

      count = start_count;
      peak = start_count;
      buffer.delete();
      hash_word = -1;
      second_decode = 1'b0;
      chain_edge = -10;
      packet_left = 0;
      release_edge.delete();
      release_delta.delete();
      transfer.delete();
      foreach (words[i]) transfer.push_back(-1);
      offered = 0;

      for (int e = 0; e < edges; e++) begin
        count_before = count;
        added = 0;
        hold = (chain_edge == e - 1);

        // Decode the word in HASH
        if (hash_word >= 0 && !hold) begin
          word = words[hash_word];
          if (second_decode) begin
            added += leave(word, produced[hash_word] - 1, chained[hash_word], e);
            second_decode = 1'b0;
            hash_word = -1;
          end else if (packet_left > 0 && word[63:62] != WORD_DATA) begin
            packet_left = 0;
            if (word[63:62] == WORD_HIT) begin
              // the cause 4 word leaves with the empty slot ahead, one edge early
              hold = (count_before > CUT_ADMIT_LIMIT);
              added += 1 + leave(word, produced[hash_word] - 1, chained[hash_word], e);
              hash_word = -1;
            end else begin
              hold = 1'b1;
              added += 1;
              second_decode = 1'b1;
            end
          end else begin
            added += leave(word, produced[hash_word], chained[hash_word], e);
            hash_word = -1;
          end
        end

        // Take a word and a transfer
        if (offered < words.size() && buffer.size() < 2) begin
          transfer[offered] = e;
          buffer.push_back(offered);
          offered++;
        end
        if (!hold && hash_word < 0 && count_before <= ADMIT_LIMIT && buffer.size() > 0) begin
          hash_word = buffer.pop_front();
        end

        // Count at the edge
        count = count_before + added;
        foreach (release_edge[i]) begin
          if (release_edge[i] == e) count += release_delta[i];
        end
        if (count > peak) peak = count;
      end
    endfunction
  endclass

endpackage
