// Candidate verifier

module dre_verify
  import dre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,

  input  logic [2:0]              read_kind,
  input  logic [61:0]             read_word,
  input  logic                    read_chained,
  input  logic [WAYS-1:0][106:0]  read_records,
  input  logic [255:0]            merge_context,

  output logic [2:0]              merge_kind,
  output logic [2:0]              select_kind,
  output logic [2:0]              judge_kind,
  output logic [61:0]             judge_word,
  output logic                    judge_chained,
  output logic [WAYS-1:0]         judge_fire,
  output logic [WAYS-1:0][11:0]   judge_rule
);

  logic [61:0]                  merge_word;
  logic                         merge_chained;
  logic [WAYS-1:0]              merge_candidate;
  logic [WAYS-1:0][11:0]        merge_rule;
  logic [WAYS-1:0][2:0]         merge_count;
  logic [WAYS-1:0][3:0][17:0]   merge_required;

  logic [61:0]                  select_word;
  logic                         select_chained;
  logic [WAYS-1:0]              select_candidate;
  logic [WAYS-1:0][11:0]        select_rule;
  logic [WAYS-1:0][2:0]         select_count;
  logic [WAYS-1:0][3:0]         select_bits;
  logic [WAYS-1:0][3:0]         select_seen;
  logic [WAYS-1:0][3:0][7:0]    select_stamp;

  logic                         read_records_used;
  logic [WAYS-1:0]              candidate;
  logic [WAYS-1:0][11:0]        record_rule;
  logic [WAYS-1:0][2:0]         record_count;
  logic [WAYS-1:0][3:0][17:0]   record_required;
  logic [WAYS-1:0][3:0]         bits_set;
  logic [WAYS-1:0][3:0]         seen;
  logic [WAYS-1:0][3:0][7:0]    stamp;
  logic [WAYS-1:0]              fire;

  // Compare trigger tags
  assign read_records_used = read_kind == SLOT_HIT || read_kind == SLOT_CHAIN;

  for (genvar way = 0; way < WAYS; way++) begin : gen_record
    assign candidate[way] = read_records_used
                         && read_records[way][RECORD_VALID]
                         && read_records[way][RECORD_FIELD +: 3] == read_word[HIT_FIELD +: 3]
                         && read_records[way][RECORD_ID +: 16] == read_word[15:0];
    assign record_rule[way] = read_records[way][RECORD_RULE +: 12];
    assign record_count[way] = read_records[way][RECORD_COUNT +: 3];
    assign record_required[way] = read_records[way][RECORD_REQUIRED +: 4 * REQUIRED_BITS];
  end

  // MERGE stage
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      merge_kind <= SLOT_NONE;
    end else begin
      merge_kind <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    merge_word <= read_word;
    merge_chained <= read_chained;
    merge_candidate <= candidate;
    merge_rule <= record_rule;
    merge_count <= record_count;
    merge_required <= record_required;
  end

  // Look up the required fields
  for (genvar way = 0; way < WAYS; way++) begin : gen_select
    for (genvar required = 0; required < 4; required++) begin : gen_required
      logic [31:0] segment;
      logic [8:0]  stamp_word;

      always_comb begin
        segment = '0;
        stamp_word = '0;
        for (int code = 0; code < 6; code++) begin
          if (merge_required[way][required][17:15] == 3'(code)) begin
            segment = merge_context[32 * code +: 32];
            stamp_word = merge_context[CONTEXT_STAMP + STAMP_BITS * code +: STAMP_BITS];
          end
        end
      end

      assign bits_set[way][required] = segment[merge_required[way][required][4:0]]
                                    && segment[merge_required[way][required][9:5]]
                                    && segment[merge_required[way][required][14:10]];
      assign seen[way][required] = stamp_word[8];
      assign stamp[way][required] = stamp_word[7:0];
    end
  end

  // SELECT stage
  // Reduce a hit's word to its slot and its updated flow tag, placed where
  // the rules-fired event carries them.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      select_kind <= SLOT_NONE;
    end else begin
      select_kind <= merge_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_kind == SLOT_HIT || merge_kind == SLOT_CHAIN) begin
      select_word <= {2'b00, merge_word[HIT_SLOT +: 10], merge_context[CONTEXT_TAG +: 10], 40'd0};
    end else begin
      select_word <= merge_word;
    end
    select_chained <= merge_chained;
    select_candidate <= merge_candidate;
    select_rule <= merge_rule;
    select_count <= merge_count;
    select_bits <= bits_set;
    select_seen <= seen;
    select_stamp <= stamp;
  end

  // Check the counted required hits
  // Stamps follow in 8-bit serial arithmetic, so the difference of a stamp
  // and the one before it must be below 128.
  for (genvar way = 0; way < WAYS; way++) begin : gen_fire
    logic way_fire;

    always_comb begin
      way_fire = select_candidate[way];
      for (int required = 0; required < 4; required++) begin
        logic [7:0] difference;
        logic       in_order;
        difference = select_stamp[way][required] - select_stamp[way][required == 0 ? 0 : required - 1];
        in_order = required == 0 || difference < 8'd128;
        if (select_count[way] > 3'(required)) begin
          way_fire = way_fire && select_bits[way][required] && select_seen[way][required] && in_order;
        end
      end
    end

    assign fire[way] = way_fire;
  end

  // JUDGE stage
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      judge_kind <= SLOT_NONE;
    end else begin
      judge_kind <= select_kind;
    end
  end

  always_ff @(posedge clk) begin
    judge_word <= select_word;
    judge_chained <= select_chained;
    judge_fire <= fire;
    judge_rule <= select_rule;
  end

endmodule
