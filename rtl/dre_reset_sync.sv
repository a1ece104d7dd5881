// Core reset synchronizer

module dre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_q1;
  logic sync_n2;

  // Sample both edges of rst_n
  // Neither stage has an asynchronous reset, so the core reset and the port
  // gating that follows it change only at clk edges, and the neighbours never
  // see hit_ready or evt_valid fall between edges. Stage 2 is held inverted so
  // that the kit's flop, which has only a QN output, drives it directly.
  always_ff @(posedge clk) begin
    sync_q1 <= rst_n;
    sync_n2 <= ~sync_q1;
  end

  // Bypass the stages in test mode so that scan patterns control the reset
  assign rst_n_sync = test_mode ? rst_n : ~sync_n2;

endmodule
