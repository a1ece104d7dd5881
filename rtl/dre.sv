// Straubing-DRE rule dependency resolver

module dre
  import dre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [63:0] hit_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int RAMS = 8 + WAYS;

  logic                         rst_n_sync;

  logic                         hit_ready_q;
  logic                         take;
  logic                         head_valid;
  logic [63:0]                  head_word;

  logic                         seed_write;
  logic [1:0]                   seed_function;
  logic [4:0]                   seed_row;
  logic [7:0]                   seed_value;
  logic [14:0]                  positions;
  logic [7:0]                   bucket;

  logic                         reserve_one;
  logic                         reserve_hit;
  logic                         hash_valid;
  logic [61:0]                  hash_word;
  logic [14:0]                  hash_positions;
  logic [7:0]                   hash_bucket;
  logic [2:0]                   slot_kind;
  logic [61:0]                  slot_word;
  logic                         slot_hit;
  logic                         hit_cut;
  logic                         record_write;
  logic [2:0]                   record_way;
  logic [7:0]                   record_bucket;
  logic [RECORD_BITS-1:0]       record_data;

  logic                         chain;
  logic [2:0]                   issue_kind;
  logic [2:0]                   read_kind;
  logic [61:0]                  read_word;
  logic                         read_chained;
  logic [WAYS-1:0][106:0]       read_records;
  logic [WAYS-1:0]              way_ce;
  logic [WAYS-1:0]              way_we;
  logic [7:0]                   way_addr;
  logic [127:0]                 way_wdata;
  logic [WAYS-1:0][127:0]       way_rdata;

  logic                         buffer_room;
  logic [255:0]                 merge_context;
  logic [3:0]                   bank_ce;
  logic [3:0]                   bank_we;
  logic [3:0][7:0]              bank_addr;
  logic [3:0][255:0]            bank_wdata;
  logic [3:0][255:0]            bank_rdata;

  logic [2:0]                   merge_kind;
  logic [2:0]                   select_kind;
  logic [2:0]                   judge_kind;
  logic [61:0]                  judge_word;
  logic                         judge_chained;
  logic [WAYS-1:0]              judge_fire;
  logic [WAYS-1:0][11:0]        judge_rule;

  logic                         queue_room;
  logic                         cut_room;
  logic                         event_valid;

  logic                         pipe_empty;
  logic                         clear;
  logic                         mbist_start;
  logic                         mbist_start_sync;
  logic                         mbist_hold;
  logic [RAMS-1:0]              mbist_sel;
  logic [RAMS-1:0]              mbist_ce;
  logic [RAMS-1:0]              mbist_we;
  logic [RAMS*8-1:0]            mbist_addr;
  logic [RAMS-1:0]              mbist_wdata;
  logic [RAMS*128-1:0]          mbist_rdata;
  logic                         mbist_done;
  logic                         mbist_done_sync;
  logic [RAMS-1:0]              mbist_fail;
  logic [RAMS-1:0]              mbist_fail_sync;
  logic                         start_rst_n;

  // Synchronize the core reset
  dre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Gate the handshakes with reset
  // rst_n_sync is a register output, so both ports fall at a clk edge, one
  // edge before the core registers reset. No transfer is then taken at the
  // edge that clears the buffers behind them.
  assign hit_ready = hit_ready_q && rst_n_sync;
  assign evt_valid = event_valid && rst_n_sync;

  // IN stage
  dre_input u_input (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .hold         (mbist_hold),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_ready_q  (hit_ready_q),
    .take         (take),
    .head_valid   (head_valid),
    .head_word    (head_word)
  );

  // HASH stage
  dre_hash u_hash (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .seed_write    (seed_write),
    .seed_function (seed_function),
    .seed_row      (seed_row),
    .seed_value    (seed_value),
    .hit_id        (head_word[15:0]),
    .field         (head_word[HIT_FIELD +: 3]),
    .positions     (positions),
    .bucket        (bucket)
  );

  // Decode words and admit them
  dre_config u_config (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .take           (take),
    .hold           (mbist_hold),
    .chain          (chain),
    .buffer_room    (buffer_room),
    .queue_room     (queue_room),
    .cut_room       (cut_room),
    .reserve_one    (reserve_one),
    .reserve_hit    (reserve_hit),
    .seed_write     (seed_write),
    .seed_function  (seed_function),
    .seed_row       (seed_row),
    .seed_value     (seed_value),
    .positions      (positions),
    .bucket         (bucket),
    .hash_valid     (hash_valid),
    .hash_word      (hash_word),
    .hash_positions (hash_positions),
    .hash_bucket    (hash_bucket),
    .slot_kind      (slot_kind),
    .slot_word      (slot_word),
    .slot_hit       (slot_hit),
    .hit_cut        (hit_cut),
    .record_write   (record_write),
    .record_way     (record_way),
    .record_bucket  (record_bucket),
    .record_data    (record_data)
  );

  // ISSUE and READ stages
  dre_candidate u_candidate (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .scan_en       (scan_en),
    .slot_kind     (slot_kind),
    .slot_word     (slot_word),
    .slot_hit      (slot_hit),
    .hit_cut       (hit_cut),
    .hash_bucket   (hash_bucket),
    .record_write  (record_write),
    .record_way    (record_way),
    .record_bucket (record_bucket),
    .record_data   (record_data),
    .way_ce        (way_ce),
    .way_we        (way_we),
    .way_addr      (way_addr),
    .way_wdata     (way_wdata),
    .way_rdata     (way_rdata),
    .chain         (chain),
    .issue_kind    (issue_kind),
    .read_kind     (read_kind),
    .read_word     (read_word),
    .read_chained  (read_chained),
    .read_records  (read_records)
  );

  // Context store and MERGE stage
  dre_context u_context (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .clear          (clear),
    .hash_hit       (slot_hit),
    .chain          (chain),
    .hash_word      (hash_word),
    .hash_positions (hash_positions),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .merge_context  (merge_context),
    .buffer_room    (buffer_room)
  );

  // MERGE, SELECT and JUDGE stages
  dre_verify u_verify (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .read_kind     (read_kind),
    .read_word     (read_word),
    .read_chained  (read_chained),
    .read_records  (read_records),
    .merge_context (merge_context),
    .merge_kind    (merge_kind),
    .select_kind   (select_kind),
    .judge_kind    (judge_kind),
    .judge_word    (judge_word),
    .judge_chained (judge_chained),
    .judge_fire    (judge_fire),
    .judge_rule    (judge_rule)
  );

  // QUEUE and OUT stages
  dre_event u_event (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .judge_kind     (judge_kind),
    .judge_word     (judge_word),
    .judge_chained  (judge_chained),
    .judge_fire     (judge_fire),
    .judge_rule     (judge_rule),
    .reserve_one    (reserve_one),
    .reserve_hit    (reserve_hit),
    .hit_cut        (hit_cut),
    .chain          (chain),
    .queue_room     (queue_room),
    .cut_room       (cut_room),
    .event_valid    (event_valid),
    .event_data     (evt_data),
    .event_ready    (evt_ready)
  );

  // Report an empty pipeline
  // Clear the write-back buffer while the engine holds an empty pipeline,
  // because the sweep that ends every run zeroes the contexts.
  assign pipe_empty = !hash_valid
                   && issue_kind == SLOT_NONE
                   && read_kind == SLOT_NONE
                   && merge_kind == SLOT_NONE
                   && select_kind == SLOT_NONE
                   && judge_kind == SLOT_NONE;
  assign clear = mbist_hold && pipe_empty;

  // Context banks
  dre_sram u_ctx_b0_lo (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][127:0]),
    .rdata      (bank_rdata[0][127:0]),
    .bist_sel   (mbist_sel[0]),
    .bist_ce    (mbist_ce[0]),
    .bist_we    (mbist_we[0]),
    .bist_addr  (mbist_addr[0 +: 8]),
    .bist_wdata (mbist_wdata[0])
  );

  dre_sram u_ctx_b0_hi (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0][255:128]),
    .rdata      (bank_rdata[0][255:128]),
    .bist_sel   (mbist_sel[1]),
    .bist_ce    (mbist_ce[1]),
    .bist_we    (mbist_we[1]),
    .bist_addr  (mbist_addr[8 +: 8]),
    .bist_wdata (mbist_wdata[1])
  );

  dre_sram u_ctx_b1_lo (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][127:0]),
    .rdata      (bank_rdata[1][127:0]),
    .bist_sel   (mbist_sel[2]),
    .bist_ce    (mbist_ce[2]),
    .bist_we    (mbist_we[2]),
    .bist_addr  (mbist_addr[16 +: 8]),
    .bist_wdata (mbist_wdata[2])
  );

  dre_sram u_ctx_b1_hi (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1][255:128]),
    .rdata      (bank_rdata[1][255:128]),
    .bist_sel   (mbist_sel[3]),
    .bist_ce    (mbist_ce[3]),
    .bist_we    (mbist_we[3]),
    .bist_addr  (mbist_addr[24 +: 8]),
    .bist_wdata (mbist_wdata[3])
  );

  dre_sram u_ctx_b2_lo (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][127:0]),
    .rdata      (bank_rdata[2][127:0]),
    .bist_sel   (mbist_sel[4]),
    .bist_ce    (mbist_ce[4]),
    .bist_we    (mbist_we[4]),
    .bist_addr  (mbist_addr[32 +: 8]),
    .bist_wdata (mbist_wdata[4])
  );

  dre_sram u_ctx_b2_hi (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2][255:128]),
    .rdata      (bank_rdata[2][255:128]),
    .bist_sel   (mbist_sel[5]),
    .bist_ce    (mbist_ce[5]),
    .bist_we    (mbist_we[5]),
    .bist_addr  (mbist_addr[40 +: 8]),
    .bist_wdata (mbist_wdata[5])
  );

  dre_sram u_ctx_b3_lo (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3][127:0]),
    .rdata      (bank_rdata[3][127:0]),
    .bist_sel   (mbist_sel[6]),
    .bist_ce    (mbist_ce[6]),
    .bist_we    (mbist_we[6]),
    .bist_addr  (mbist_addr[48 +: 8]),
    .bist_wdata (mbist_wdata[6])
  );

  dre_sram u_ctx_b3_hi (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3][255:128]),
    .rdata      (bank_rdata[3][255:128]),
    .bist_sel   (mbist_sel[7]),
    .bist_ce    (mbist_ce[7]),
    .bist_we    (mbist_we[7]),
    .bist_addr  (mbist_addr[56 +: 8]),
    .bist_wdata (mbist_wdata[7])
  );

  // Candidate ways
  dre_sram u_cand_w0 (
    .clk        (clk),
    .ce         (way_ce[0]),
    .we         (way_we[0]),
    .addr       (way_addr),
    .wdata      (way_wdata),
    .rdata      (way_rdata[0]),
    .bist_sel   (mbist_sel[8]),
    .bist_ce    (mbist_ce[8]),
    .bist_we    (mbist_we[8]),
    .bist_addr  (mbist_addr[64 +: 8]),
    .bist_wdata (mbist_wdata[8])
  );

  dre_sram u_cand_w1 (
    .clk        (clk),
    .ce         (way_ce[1]),
    .we         (way_we[1]),
    .addr       (way_addr),
    .wdata      (way_wdata),
    .rdata      (way_rdata[1]),
    .bist_sel   (mbist_sel[9]),
    .bist_ce    (mbist_ce[9]),
    .bist_we    (mbist_we[9]),
    .bist_addr  (mbist_addr[72 +: 8]),
    .bist_wdata (mbist_wdata[9])
  );

  dre_sram u_cand_w2 (
    .clk        (clk),
    .ce         (way_ce[2]),
    .we         (way_we[2]),
    .addr       (way_addr),
    .wdata      (way_wdata),
    .rdata      (way_rdata[2]),
    .bist_sel   (mbist_sel[10]),
    .bist_ce    (mbist_ce[10]),
    .bist_we    (mbist_we[10]),
    .bist_addr  (mbist_addr[80 +: 8]),
    .bist_wdata (mbist_wdata[10])
  );

  dre_sram u_cand_w3 (
    .clk        (clk),
    .ce         (way_ce[3]),
    .we         (way_we[3]),
    .addr       (way_addr),
    .wdata      (way_wdata),
    .rdata      (way_rdata[3]),
    .bist_sel   (mbist_sel[11]),
    .bist_ce    (mbist_ce[11]),
    .bist_we    (mbist_we[11]),
    .bist_addr  (mbist_addr[88 +: 8]),
    .bist_wdata (mbist_wdata[11])
  );

  // Join read buses in SRAM order
  assign mbist_rdata = {way_rdata, bank_rdata};

  // Synchronize BIST start to clk
  dre_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (mbist_start),
    .q     (mbist_start_sync)
  );

  // Memory BIST engine
  dre_mbist #(
    .RAMS (RAMS)
  ) u_mbist (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .start      (mbist_start_sync),
    .pipe_empty (pipe_empty),
    .hold       (mbist_hold),
    .sel        (mbist_sel),
    .ram_ce     (mbist_ce),
    .ram_we     (mbist_we),
    .ram_addr   (mbist_addr),
    .ram_wdata  (mbist_wdata),
    .ram_rdata  (mbist_rdata),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

  // Synchronize BIST done and fail flags to tck
  dre_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (mbist_done_sync)
  );

  dre_sync #(
    .WIDTH (RAMS)
  ) u_fail_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_fail),
    .q     (mbist_fail_sync)
  );

  // Delay the TAP reset of the start level
  dre_trst_sync u_trst_sync (
    .clk         (clk),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .trst_n_sync (start_rst_n)
  );

  // Test access port
  dre_tap #(
    .RAMS (RAMS)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .start_rst_n (start_rst_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done_sync),
    .mbist_fail  (mbist_fail_sync)
  );

  // Tie off scan_out, which the flow rewires when it stitches the chains
  assign scan_out = '0;

endmodule
