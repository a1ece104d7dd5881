// Flow context store

module dre_context
  import dre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n_sync,
  input  logic               scan_en,
  input  logic               clear,

  input  logic               hash_hit,
  input  logic               chain,
  input  logic [61:0]        hash_word,
  input  logic [14:0]        hash_positions,

  output logic [3:0]         bank_ce,
  output logic [3:0]         bank_we,
  output logic [3:0][7:0]    bank_addr,
  output logic [3:0][255:0]  bank_wdata,
  input  logic [3:0][255:0]  bank_rdata,

  output logic [255:0]       merge_context,
  output logic               buffer_room
);

  localparam int ENTRIES = BUFFER_ENTRIES;

  logic                       issue_valid;
  logic [9:0]                 issue_slot;
  logic                       issue_start;
  logic [2:0]                 issue_field;
  logic [7:0]                 issue_sequence;
  logic [14:0]                issue_positions;

  logic                       read_valid;
  logic [9:0]                 read_slot;
  logic                       read_start;
  logic [5:0]                 read_field;
  logic [7:0]                 read_sequence;
  logic [31:0]                read_mask;
  logic [255:0]               read_base;
  logic                       read_clk;

  logic                       merge_live;
  logic                       merge_write;
  logic [9:0]                 merge_slot;
  logic                       merge_clk;

  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0][9:0]    entry_slot;
  logic [ENTRIES-1:0][1:0]    entry_bank;
  logic [ENTRIES-1:0][7:0]    entry_row;
  logic [ENTRIES-1:0][255:0]  entry_context;
  logic [ENTRIES-1:0]         entry_clk;

  logic [ENTRIES-1:0]         lookup_match;
  logic                       lookup_found;
  logic [255:0]               lookup_context;
  logic                       last_found;
  logic [255:0]               sram_context;

  logic                       last_match;
  logic [255:0]               source;
  logic [9:0]                 source_tag_next;
  logic [255:0]               merged;

  logic [ENTRIES-1:0]         write_entry;
  logic [ENTRIES-1:0]         valid_next;
  logic [ENTRIES-1:0][1:0]    bank_next;
  logic                       same_slot;
  logic [ENTRIES-1:0]         match_next;
  logic [ENTRIES-1:0]         write_entry_next;

  logic [3:0]                 bank_busy;
  logic [3:0]                 bank_pending;
  logic [ENTRIES-1:0]         drain_request;
  logic [3:0][ENTRIES-1:0]    drain_select;
  logic [3:0][ENTRIES-1:0]    drain_select_next;
  logic [ENTRIES-1:0]         drain_pick;
  logic [ENTRIES-1:0]         drained;

  logic [4:0]                 valid_count;
  logic [2:0]                 drain_count;
  logic [5:0]                 used_count;

  // Pick the lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] grant;
    logic               taken;
    grant = '0;
    taken = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant[entry] = request[entry] && !taken;
      taken = taken || request[entry];
    end
    return grant;
  endfunction

  // ISSUE stage
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= hash_hit && !chain;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= hash_word[HIT_SLOT +: 10];
    issue_start <= hash_word[HIT_START];
    issue_field <= hash_word[HIT_FIELD +: 3];
    issue_sequence <= hash_word[HIT_SEQUENCE +: 8];
    issue_positions <= hash_positions;
  end

  // Look up buffer and last merge
  // While this hit reads, the merge register holds the result of the hit two
  // ahead, and that result reaches the buffer only at the next edge.
  always_comb begin
    lookup_context = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_slot[entry] == issue_slot;
      lookup_context = lookup_context | ({256{lookup_match[entry]}} & entry_context[entry]);
    end
    lookup_found = |lookup_match;
  end

  assign last_found = merge_live && merge_slot == issue_slot;
  assign sram_context = bank_rdata[issue_slot[1:0]];

  // READ stage
  dre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (last_found) begin
      read_base <= merge_context;
    end else if (lookup_found) begin
      read_base <= lookup_context;
    end else begin
      read_base <= sram_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= issue_slot;
    read_start <= issue_start;
    read_sequence <= issue_sequence;
    for (int field = 0; field < 6; field++) begin
      read_field[field] <= issue_field == 3'(field);
    end
    for (int position = 0; position < 32; position++) begin
      read_mask[position] <= issue_positions[4:0] == 5'(position)
                          || issue_positions[9:5] == 5'(position)
                          || issue_positions[14:10] == 5'(position);
    end
  end

  // Merge the hit
  // Only the compare with the last merge is on the one-cycle loop.
  assign last_match = merge_live && merge_slot == read_slot;
  assign source = last_match ? merge_context : read_base;
  assign source_tag_next = last_match ? merge_context[CONTEXT_TAG +: 10] + 10'd1
                                      : read_base[CONTEXT_TAG +: 10] + 10'd1;

  always_comb begin
    for (int bit_index = 0; bit_index < CONTEXT_STAMP; bit_index++) begin
      merged[bit_index] = (!read_start && source[bit_index])
                       || (read_mask[bit_index % 32] && read_field[bit_index / 32]);
    end
    for (int field = 0; field < 6; field++) begin
      if (read_field[field] && (read_start || !source[CONTEXT_STAMP + STAMP_BITS * field + 8])) begin
        merged[CONTEXT_STAMP + STAMP_BITS * field +: STAMP_BITS] = {1'b1, read_sequence};
      end else if (read_start) begin
        merged[CONTEXT_STAMP + STAMP_BITS * field +: STAMP_BITS] = '0;
      end else begin
        merged[CONTEXT_STAMP + STAMP_BITS * field +: STAMP_BITS] = source[CONTEXT_STAMP + STAMP_BITS * field +: STAMP_BITS];
      end
    end
    if (read_start) begin
      merged[CONTEXT_TAG +: 10] = source_tag_next;
    end else begin
      merged[CONTEXT_TAG +: 10] = source[CONTEXT_TAG +: 10];
    end
  end

  // MERGE stage
  dre_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_context <= merged;
    merge_slot <= read_slot;
  end

  // Track the last merge
  // Invalidate it while memory BIST clears the SRAMs.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      merge_live <= 1'b0;
      merge_write <= 1'b0;
    end else begin
      merge_live <= !clear && (merge_live || read_valid);
      merge_write <= read_valid;
    end
  end

  // Buffer entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    dre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [255:0] context_q;
    logic [9:0]   slot_q;

    always_ff @(posedge entry_clk[entry]) begin
      context_q <= merge_context;
      slot_q <= merge_slot;
    end

    assign entry_context[entry] = context_q;
    assign entry_slot[entry] = slot_q;
    assign entry_bank[entry] = slot_q[1:0];
    assign entry_row[entry] = slot_q[9:2];
  end

  // Arbitrate each bank
  // A bank that the HASH hit will read takes no write. The read is made even
  // when a chain read holds the hit, to keep the late chain signal off the
  // context SRAM pins.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_busy[bank] = hash_hit && hash_word[HIT_SLOT +: 2] == 2'(bank);
      bank_pending[bank] = |drain_select[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = bank_busy[bank] || bank_pending[bank];
      bank_we[bank] = !bank_busy[bank] && bank_pending[bank];
      bank_wdata[bank] = '0;
      bank_addr[bank] = '0;
      drain_pick = drain_select[bank];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bank_wdata[bank] = bank_wdata[bank] | ({256{drain_pick[entry]}} & entry_context[entry]);
        bank_addr[bank] = bank_addr[bank] | ({8{drain_pick[entry]}} & entry_row[entry]);
      end
      if (bank_busy[bank]) begin
        bank_addr[bank] = hash_word[HIT_SLOT + 2 +: 8];
      end
    end
  end

  // Free entries at their write edge
  // An entry merged again at that edge keeps its newer data and stays valid.
  always_comb begin
    drained = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (!bank_busy[bank]) begin
        drained = drained | drain_select[bank];
      end
    end
  end

  // Look ahead one edge
  // Make the write pick and the drain picks a cycle early from the entries
  // as they will stand after this edge, and register them, to keep the pick
  // logic off the entry clock gates and the SRAM write pins.
  always_comb begin
    if (clear) begin
      valid_next = '0;
    end else begin
      valid_next = write_entry | (entry_valid & ~drained);
    end
    same_slot = merge_slot == read_slot;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bank_next[entry] = write_entry[entry] ? merge_slot[1:0] : entry_bank[entry];
      match_next[entry] = valid_next[entry] && (write_entry[entry] ? same_slot : entry_slot[entry] == read_slot);
    end
  end

  // Pick the next write entry
  always_comb begin
    if (!read_valid) begin
      write_entry_next = '0;
    end else if (|match_next) begin
      write_entry_next = match_next;
    end else begin
      write_entry_next = lowest(~valid_next);
    end
  end

  // Pick the next drains
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        drain_request[entry] = valid_next[entry] && bank_next[entry] == 2'(bank);
      end
      drain_select_next[bank] = lowest(drain_request);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_valid <= '0;
      write_entry <= '0;
      drain_select <= '0;
    end else begin
      entry_valid <= valid_next;
      write_entry <= write_entry_next;
      drain_select <= drain_select_next;
    end
  end

  // Count entries in use
  // The count includes the hits in flight that may still take an entry. It
  // is taken after the frees of this edge (one for each bank written) and
  // before admission and the frees of the next edge, so it can refuse a hit
  // one cycle early but never admits one too many.
  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      valid_count = valid_count + 5'(entry_valid[entry]);
    end
    drain_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      drain_count = drain_count + 3'(bank_we[bank]);
    end
    used_count = 6'(valid_count) - 6'(drain_count) + 6'(merge_write) + 6'(read_valid) + 6'(issue_valid) + 6'(hash_hit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      buffer_room <= 1'b0;
    end else begin
      buffer_room <= used_count <= 6'(ENTRIES - 2);
    end
  end

endmodule
