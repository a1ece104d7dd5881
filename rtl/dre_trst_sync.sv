// TAP reset synchronizer

module dre_trst_sync (
  input  logic clk,
  input  logic trst_n,
  input  logic test_mode,
  output logic trst_n_sync
);

  logic sync_q1;
  logic sync_n2;
  logic sync_q3;
  logic sync_n4;

  // Clear only stage 1 asynchronously
  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      sync_q1 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
    end
  end

  // Retime the clear through three more stages
  // A TAP reset then clears the start level at the third clk edge after
  // trst_n falls at the earliest, so u_start_sync has sampled a start that the
  // reset followed at the edge before, with a whole cycle of margin.
  always_ff @(posedge clk) begin
    sync_n2 <= ~sync_q1;
    sync_q3 <= ~sync_n2;
    sync_n4 <= ~sync_q3;
  end

  // Bypass the stages in test mode so that scan patterns control the reset
  assign trst_n_sync = test_mode ? trst_n : ~sync_n4;

endmodule
