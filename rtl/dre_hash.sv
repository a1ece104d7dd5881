// Hash seeds and H3 functions

module dre_hash (
  input  logic        clk,
  input  logic        rst_n_sync,

  input  logic        seed_write,
  input  logic [1:0]  seed_function,
  input  logic [4:0]  seed_row,
  input  logic [7:0]  seed_value,

  input  logic [15:0] hit_id,
  input  logic [2:0]  field,
  output logic [14:0] positions,
  output logic [7:0]  bucket
);

  logic [239:0]          position_seed;
  logic [18:0][7:0]      bucket_seed;
  logic [18:0]           key;

  // Position seed rows
  // Feed the functions each row as it will stand after this edge, because a
  // seed write is decoded in HASH while the word behind it is hashed, and
  // that word must see the new row.
  for (genvar function_index = 0; function_index < 3; function_index++) begin : gen_position
    for (genvar row = 0; row < 16; row++) begin : gen_row
      logic [4:0] seed_q;
      logic [4:0] seed_next;

      assign seed_next = seed_write && seed_function == 2'(function_index) && seed_row == 5'(row) ? seed_value[4:0] : seed_q;

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          seed_q <= '0;
        end else begin
          seed_q <= seed_next;
        end
      end

      assign position_seed[80 * function_index + 5 * row +: 5] = seed_next;
    end
  end

  // Bucket seed rows
  for (genvar row = 0; row < 19; row++) begin : gen_bucket_row
    logic [7:0] seed_q;
    logic [7:0] seed_next;

    assign seed_next = seed_write && seed_function == 2'd3 && seed_row == 5'(row) ? seed_value : seed_q;

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        seed_q <= '0;
      end else begin
        seed_q <= seed_next;
      end
    end

    assign bucket_seed[row] = seed_next;
  end

  // Fold seed rows of set key bits
  assign key = {field, hit_id};

  always_comb begin
    positions = '0;
    bucket = '0;
    for (int row = 0; row < 16; row++) begin
      for (int function_index = 0; function_index < 3; function_index++) begin
        if (hit_id[row]) begin
          positions[5 * function_index +: 5] = positions[5 * function_index +: 5] ^ position_seed[80 * function_index + 5 * row +: 5];
        end
      end
    end
    for (int row = 0; row < 19; row++) begin
      if (key[row]) begin
        bucket = bucket ^ bucket_seed[row];
      end
    end
  end

endmodule
