// Word decode, configuration packets and admission

module dre_config
  import dre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,

  input  logic                    head_valid,
  input  logic [63:0]             head_word,
  output logic                    take,

  input  logic                    hold,
  input  logic                    chain,
  input  logic                    buffer_room,
  input  logic                    queue_room,
  input  logic                    cut_room,
  output logic                    reserve_one,
  output logic                    reserve_hit,

  output logic                    seed_write,
  output logic [1:0]              seed_function,
  output logic [4:0]              seed_row,
  output logic [7:0]              seed_value,

  input  logic [14:0]             positions,
  input  logic [7:0]              bucket,
  output logic                    hash_valid,
  output logic [61:0]             hash_word,
  output logic [14:0]             hash_positions,
  output logic [7:0]              hash_bucket,

  output logic [2:0]              slot_kind,
  output logic [61:0]             slot_word,
  output logic                    slot_hit,
  output logic                    hit_cut,

  output logic                    record_write,
  output logic [2:0]              record_way,
  output logic [7:0]              record_bucket,
  output logic [RECORD_BITS-1:0]  record_data
);

  localparam logic [1:0] PACKET_IDLE = 2'd0;
  localparam logic [1:0] PACKET_LOW = 2'd1;
  localparam logic [1:0] PACKET_HIGH = 2'd2;

  logic [1:0]             hash_type;
  // Keep the two-bit state encoding of the routed release 1.0 netlist
  (* fsm_encoding = "none" *)
  logic [1:0]             packet_state;
  logic [1:0]             decode_state;
  logic [61:0]            header;
  logic [61:0]            record_low;

  logic [3:0]             opcode;
  logic [RECORD_BITS-1:0] record;
  logic                   record_bad;
  logic                   seed_bad;

  logic [2:0]             kind;
  logic [1:0]             state_next;
  logic                   load_header;
  logic                   load_low;
  logic                   write_record;
  logic                   packet_idle;
  logic                   decode_idle;
  logic                   none_words;
  logic                   cut;
  logic                   hash_hold;
  logic                   admit;

  // HASH stage
  // Load the head word undecoded beside its H3 results and decode it in the
  // cycle after, so the hit port reaches only these registers and the input
  // buffer handshake. A chain read or a cut packet holds the word for
  // another decode.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hash_valid <= 1'b0;
    end else if (!hash_hold) begin
      hash_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!hash_hold) begin
      hash_type <= head_word[63:62];
      hash_word <= head_word[61:0];
      hash_positions <= positions;
      hash_bucket <= bucket;
    end
  end

  assign opcode = hash_word[61:58];

  // Check a record write
  assign record = {hash_word[53:0], record_low};

  always_comb begin
    record_bad = header[57:55] >= 3'(WAYS)
              || record[RECORD_COUNT +: 3] > 3'd4
              || record[RECORD_FIELD + 1 +: 2] == 2'b11;
    for (int required = 0; required < 4; required++) begin
      if (record[RECORD_COUNT +: 3] > 3'(required)
          && record[RECORD_REQUIRED + REQUIRED_BITS * required + 16 +: 2] == 2'b11) begin
        record_bad = 1'b1;
      end
    end
  end

  // Check a seed write
  assign seed_bad = hash_word[57:56] == 2'd3 ? hash_word[55:51] > 5'd18 : hash_word[55:51] > 5'd15;

  // Decode a hit that cuts a packet short as a hit
  // The packet closes at once, and the cut's cause 4 event goes into the
  // empty slot ahead of the hit, at READ.
  assign packet_idle = packet_state == PACKET_IDLE;
  assign hit_cut = hash_valid && !packet_idle && hash_type == WORD_HIT;
  assign decode_state = hit_cut ? PACKET_IDLE : packet_state;
  assign decode_idle = decode_state == PACKET_IDLE;

  // Decode the HASH word
  always_comb begin
    kind = SLOT_NONE;
    slot_word = hash_word;
    state_next = decode_state;
    load_header = 1'b0;
    load_low = 1'b0;
    write_record = 1'b0;

    if (!decode_idle && hash_type != WORD_DATA) begin
      kind = SLOT_ERROR;
      slot_word = {CAUSE_CUT, header[57:0]};
      state_next = PACKET_IDLE;
    end else if (decode_state == PACKET_LOW) begin
      // Carry the header in the empty slot, for a cut by the next word
      slot_word = {hash_word[61:58], header[57:0]};
      load_low = 1'b1;
      state_next = PACKET_HIGH;
    end else if (decode_state == PACKET_HIGH) begin
      state_next = PACKET_IDLE;
      if (record_bad) begin
        kind = SLOT_ERROR;
        slot_word = {CAUSE_ARGUMENT, header[57:0]};
      end else begin
        kind = SLOT_ACK;
        slot_word = header;
        write_record = 1'b1;
      end
    end else begin
      case (hash_type)
        WORD_HIT: begin
          if (hash_word[HIT_FIELD + 1 +: 2] == 2'b11) begin
            kind = SLOT_ERROR;
            slot_word = {CAUSE_FIELD, hash_word[57:0]};
          end else begin
            kind = SLOT_HIT;
          end
        end
        WORD_HEADER: begin
          if (opcode == OPCODE_RECORD) begin
            load_header = 1'b1;
            state_next = PACKET_LOW;
          end else if (opcode == OPCODE_SEED) begin
            if (seed_bad) begin
              kind = SLOT_ERROR;
              slot_word = {CAUSE_ARGUMENT, hash_word[57:0]};
            end else begin
              kind = SLOT_ACK;
            end
          end else begin
            kind = SLOT_ERROR;
            slot_word = {CAUSE_OPCODE, hash_word[57:0]};
          end
        end
        WORD_DATA: begin
          kind = SLOT_ERROR;
          slot_word = {CAUSE_DATA, hash_word[57:0]};
        end
        WORD_RESERVED: begin
          kind = SLOT_ERROR;
          slot_word = {CAUSE_RESERVED, hash_word[57:0]};
        end
      endcase
    end
  end

  assign slot_kind = hash_valid ? kind : SLOT_NONE;

  // Reserve queue words
  // A hit reserves four words, a packet end or an error one, and a record
  // header or first data word none. Decode the hit and the reservations flat
  // beside the slot decode, because they drive the SRAM pins and the
  // reservation count at the east edge.
  assign none_words = decode_idle && hash_type == WORD_HEADER && opcode == OPCODE_RECORD
                   || decode_state == PACKET_LOW && hash_type == WORD_DATA;
  assign slot_hit = hash_valid && decode_idle && hash_type == WORD_HIT && hash_word[HIT_FIELD + 1 +: 2] != 2'b11;
  assign reserve_hit = slot_hit;
  assign reserve_one = hash_valid && !slot_hit && !none_words;
  assign record_write = hash_valid && write_record;

  // Admit the next word
  // Admission never looks at the word it admits, so every word needs the
  // room of a hit (queue words behind the word now in HASH and a write-back
  // buffer entry). A header or reserved word that cuts a packet stays in
  // HASH for a second decode, and a chain read holds HASH. Behind a hit
  // that cuts a packet, whose five words the count does not hold yet, the
  // queue needs one word more room.
  assign cut = hash_valid && !decode_idle && hash_type != WORD_DATA;
  assign hash_hold = chain || cut;
  assign admit = !hold && !hash_hold && queue_room && buffer_room && (!hit_cut || cut_room);
  assign take = admit && head_valid;

  // Track the packet state
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      packet_state <= PACKET_IDLE;
    end else if (hit_cut) begin
      packet_state <= PACKET_IDLE;
    end else if (hash_valid && !chain) begin
      packet_state <= state_next;
    end
  end

  // Load the packet registers
  // A word held by a chain read reloads the same value. The header still
  // holds the way and bucket at the record write, because the next header
  // is decoded only after the last word of this packet has left HASH.
  always_ff @(posedge clk) begin
    if (hash_valid && load_header) begin
      header <= hash_word;
    end
    if (hash_valid && load_low) begin
      record_low <= hash_word;
    end
  end

  // Address the record write
  assign record_way = header[57:55];
  assign record_bucket = header[54:47];
  assign record_data = record;

  // Write a seed row
  // The write repeats with the same value while a chain read holds the word,
  // and the word behind it is hashed with the new row.
  assign seed_write = hash_valid && decode_idle && hash_type == WORD_HEADER && opcode == OPCODE_SEED && !seed_bad;
  assign seed_function = hash_word[57:56];
  assign seed_row = hash_word[55:51];
  assign seed_value = hash_word[7:0];

endmodule
