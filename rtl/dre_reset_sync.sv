// Core reset synchronizer

module dre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_q1;
  logic sync_n2;
  logic sync_q3;

  // Clear only stage 1 asynchronously
  // Stages 2 and 3 sample it, so both edges of rst_n reach rst_n_sync
  // through two clocked stages and the core reset and port gating change
  // only at clk edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q1 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
    end
  end

  // Alternate the stage polarity
  // The ASAP7 flip-flops have only a QN output, and alternating the polarity
  // lets each stage drive the next with no cell in between.
  always_ff @(posedge clk) begin
    sync_n2 <= ~sync_q1;
    sync_q3 <= ~sync_n2;
  end

  // Bypass the stages in test mode so that scan patterns control the reset
  assign rst_n_sync = test_mode ? rst_n : sync_q3;

endmodule
