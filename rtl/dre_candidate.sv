// Candidate fetch and chain read

module dre_candidate
  import dre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n_sync,
  input  logic                         scan_en,

  input  logic [2:0]                   slot_kind,
  input  logic [61:0]                  slot_word,
  input  logic                         slot_hit,
  input  logic                         hit_cut,
  input  logic [7:0]                   hash_bucket,
  input  logic                         record_write,
  input  logic [2:0]                   record_way,
  input  logic [7:0]                   record_bucket,
  input  logic [RECORD_BITS-1:0]       record_data,

  output logic [WAYS-1:0]              way_ce,
  output logic [WAYS-1:0]              way_we,
  output logic [7:0]                   way_addr,
  output logic [127:0]                 way_wdata,
  input  logic [WAYS-1:0][127:0]       way_rdata,

  output logic                         chain,
  output logic [2:0]                   issue_kind,
  output logic [2:0]                   read_kind,
  output logic [61:0]                  read_word,
  output logic                         read_chained,
  output logic [WAYS-1:0][106:0]       read_records
);

  logic [61:0]       issue_word;
  logic              issue_read;
  logic [WAYS-1:0]   link;
  logic [8*WAYS-1:0] link_bucket;
  logic [7:0]        chain_bucket;
  logic              read_clk;

  // Detect a chained bucket
  // This logic and the address mux below form the one path that may follow
  // the read data directly, from rd_out to the SRAM pins.
  for (genvar way = 0; way < WAYS; way++) begin : gen_link
    assign link[way] = way_rdata[way][RECORD_VALID] && way_rdata[way][RECORD_CHAIN_VALID];
    assign link_bucket[8 * way +: 8] = way_rdata[way][RECORD_CHAIN +: 8];
  end

  // Follow the lowest linked way
  always_comb begin
    chain_bucket = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (link[way]) begin
        chain_bucket = link_bucket[8 * way +: 8];
      end
    end
  end

  // Chain only from a hit, so that a bucket is followed at most once
  assign chain = issue_kind == SLOT_HIT && |link;

  // Drive the candidate SRAMs
  always_comb begin
    if (chain) begin
      way_addr = chain_bucket;
    end else if (slot_hit) begin
      way_addr = hash_bucket;
    end else begin
      way_addr = record_bucket;
    end
    for (int way = 0; way < WAYS; way++) begin
      way_we[way] = !chain && record_write && record_way == 3'(way);
      way_ce[way] = chain || slot_hit || way_we[way];
    end
  end

  assign way_wdata = {{(128 - RECORD_BITS){1'b0}}, record_data};

  // ISSUE stage
  // A chain read takes the slot and reuses the word of the hit that found
  // the chain. That word is kept in read_word below, so the late chain
  // signal does not reach issue_word.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_kind <= SLOT_NONE;
    end else if (chain) begin
      issue_kind <= SLOT_CHAIN;
    end else begin
      issue_kind <= slot_kind;
    end
  end

  always_ff @(posedge clk) begin
    issue_word <= slot_word;
  end

  // READ stage
  assign issue_read = issue_kind == SLOT_HIT || issue_kind == SLOT_CHAIN;

  dre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int way = 0; way < WAYS; way++) begin
      read_records[way] <= 107'(way_rdata[way]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_kind <= SLOT_NONE;
    end else if (hit_cut) begin
      read_kind <= SLOT_ERROR;
    end else begin
      read_kind <= issue_kind;
    end
  end

  // Turn the empty slot ahead of a cutting hit into its cause 4 event
  // That slot already carries the header's bits 57:0.
  always_ff @(posedge clk) begin
    if (hit_cut) begin
      read_word[61:58] <= CAUSE_CUT;
    end else if (issue_kind != SLOT_CHAIN) begin
      read_word[61:58] <= issue_word[61:58];
    end
    if (issue_kind != SLOT_CHAIN) begin
      read_word[57:0] <= issue_word[57:0];
    end
    read_chained <= chain;
  end

endmodule
