// Two-stage synchronizer

module dre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_q1;
  logic [WIDTH-1:0] sync_n2;

  // Hold stage 2 inverted
  // The ASAP7 flop with asynchronous reset has only a QN output, and an
  // inverted stage 2 lets stage 1 drive it with no cell in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q1 <= '0;
      sync_n2 <= '1;
    end else begin
      sync_q1 <= d;
      sync_n2 <= ~sync_q1;
    end
  end

  assign q = ~sync_n2;

endmodule
