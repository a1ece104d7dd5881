// Event packing, queue and output buffer

module dre_event
  import dre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,
  input  logic                   scan_en,

  input  logic [2:0]             judge_kind,
  input  logic [61:0]            judge_word,
  input  logic                   judge_chained,
  input  logic [WAYS-1:0]        judge_fire,
  input  logic [WAYS-1:0][11:0]  judge_rule,

  input  logic                   reserve_one,
  input  logic                   reserve_hit,
  input  logic                   hit_cut,
  input  logic                   chain,
  output logic                   queue_room,
  output logic                   cut_room,

  output logic                   event_valid,
  output logic [63:0]            event_data,
  input  logic                   event_ready
);

  localparam int POINTER_BITS = 5;

  logic [5:0][11:0]                  packed_rule;
  logic [2:0]                        fired_count;
  logic [1:0]                        new_count;
  logic [63:0]                       word_first;
  logic [63:0]                       word_second;
  logic [2:0]                        release_count;

  logic [QUEUE_DEPTH-1:0][63:0]      queue_entry;
  logic [QUEUE_DEPTH-1:0]            queue_clk;
  logic [QUEUE_DEPTH-1:0]            queue_write;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [5:0]                        queue_count;
  logic [5:0]                        reserved;
  logic [5:0]                        reserved_kept;
  logic [5:0]                        reserved_one;
  logic [5:0]                        reserved_hit;
  logic [5:0]                        reserved_next;

  logic                              queue_any;
  logic                              move;
  logic                              bypass;
  logic                              dequeue;
  logic [63:0]                       move_word;
  logic [1:0]                        queued_count;
  logic [63:0]                       queued_first;
  logic [63:0]                       data_even;
  logic [63:0]                       data_odd;

  logic [1:0]                        out_count;
  logic [1:0]                        out_count_next;
  logic [63:0]                       out_next;
  logic                              pop;

  // Pack fired rules in way order
  always_comb begin
    logic [2:0] position;
    packed_rule = '0;
    position = '0;
    for (int way = 0; way < WAYS; way++) begin
      for (int index = 0; index < 6; index++) begin
        if (judge_fire[way] && position == 3'(index)) begin
          packed_rule[index] = judge_rule[way];
        end
      end
      position = position + 3'(judge_fire[way]);
    end
    fired_count = position;
  end

  // Form the event words
  always_comb begin
    word_first = {EVENT_RULES, fired_count > 3'd3 ? 2'd3 : fired_count[1:0], judge_word[59:40], 4'd0,
                  packed_rule[2], packed_rule[1], packed_rule[0]};
    word_second = {EVENT_RULES, 2'(fired_count - 3'd3), judge_word[59:40], 4'd0,
                   packed_rule[5], packed_rule[4], packed_rule[3]};
    new_count = '0;
    release_count = '0;
    case (judge_kind)
      SLOT_HIT, SLOT_CHAIN: begin
        new_count = 2'(fired_count != 3'd0) + 2'(fired_count > 3'd3);
        // A chained hit and its chain read each give back a bucket's words
        if (judge_kind == SLOT_HIT && !judge_chained) begin
          release_count = 3'(HIT_WORDS);
        end else begin
          release_count = 3'(BUCKET_WORDS);
        end
      end
      SLOT_ACK: begin
        word_first = {EVENT_ACK, judge_word};
        new_count = 2'd1;
        release_count = 3'd1;
      end
      SLOT_ERROR: begin
        word_first = {EVENT_ERROR, judge_word};
        new_count = 2'd1;
        release_count = 3'd1;
      end
      default: begin
      end
    endcase
  end

  // Move one word a cycle
  // The move into the output buffer never looks at event_ready, so that
  // input loads only the output buffer registers. An empty queue is bypassed.
  assign queue_any = queue_count != 6'd0;
  assign move = out_count != 2'd2 && (queue_any || new_count != 2'd0);
  assign bypass = move && !queue_any;
  assign dequeue = move && queue_any;
  assign move_word = queue_any ? queue_entry[read_pointer] : word_first;

  // Queue what is not moved
  // Entries alternate between two write buses by pointer parity, so each
  // entry loads from one bus and needs no input mux.
  assign queued_count = bypass ? new_count - 2'd1 : new_count;
  assign queued_first = bypass ? word_second : word_first;
  assign data_even = write_pointer[0] ? word_second : queued_first;
  assign data_odd = write_pointer[0] ? queued_first : word_second;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_write[entry] = (queued_count != 2'd0 && write_pointer == POINTER_BITS'(entry))
                        || (queued_count == 2'd2 && write_pointer + 1'b1 == POINTER_BITS'(entry));
    end
  end

  // Queue entries
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    dre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    logic [63:0] word_q;

    always_ff @(posedge queue_clk[entry]) begin
      if (entry % 2 == 0) begin
        word_q <= data_even;
      end else begin
        word_q <= data_odd;
      end
    end

    assign queue_entry[entry] = word_q;
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(queued_count);
      read_pointer <= read_pointer + POINTER_BITS'(dequeue);
      queue_count <= queue_count + 6'(queued_count) - 6'(dequeue);
    end
  end

  // Count queue words held and reserved
  // A slot gives back its reservation at QUEUE and keeps only the words it
  // leaves in the queue. The HASH slot adds its reservation as it moves to
  // ISSUE, unless a chain read holds it. The sums are formed ahead of the
  // decode, which only selects one, and the late chain signal selects last.
  assign reserved_kept = reserved - 6'(release_count) + 6'(queued_count) - 6'(dequeue);
  assign reserved_one = reserved_kept + 6'd1;
  assign reserved_hit = reserved_kept + 6'(HIT_WORDS);

  always_comb begin
    if (chain) begin
      reserved_next = reserved_kept;
    end else begin
      reserved_next = reserve_hit ? reserved_hit : reserve_one ? reserved_one : reserved_kept;
    end
  end

  // A hit that cuts a packet short also reserves its cause 4 event
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next + 6'(hit_cut);
    end
  end

  // Leave room for two hits
  // The word in HASH is not counted yet, and the word admitted behind it can
  // be of any type. A word that cuts a packet needs five words, one of them
  // for its cut error event, but only behind a record header or first data
  // word, which reserve none.
  assign queue_room = reserved <= 6'(QUEUE_DEPTH - 2 * HIT_WORDS);
  assign cut_room = reserved <= 6'(QUEUE_DEPTH - 2 * HIT_WORDS - 1);

  // Output buffer
  assign pop = out_count != 2'd0 && event_ready;

  always_comb begin
    out_count_next = out_count;
    if (pop && !move) begin
      out_count_next = out_count - 2'd1;
    end else if (move && !pop) begin
      out_count_next = out_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      out_count <= '0;
      event_valid <= 1'b0;
      event_data <= '0;
    end else begin
      out_count <= out_count_next;
      event_valid <= out_count_next != 2'd0;
      if (out_count == 2'd2 && pop) begin
        event_data <= out_next;
      end else if (move && (out_count == 2'd0 || pop)) begin
        event_data <= move_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move && out_count == 2'd1 && !pop) begin
      out_next <= move_word;
    end
  end

endmodule
