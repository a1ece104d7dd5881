// Hit stream input buffer

module dre_input (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        hold,

  input  logic        hit_valid,
  input  logic [63:0] hit_data,
  output logic        hit_ready_q,

  input  logic        take,
  output logic        head_valid,
  output logic [63:0] head_word
);

  logic [1:0]        count;
  logic [1:0]        count_next;
  logic [1:0][63:0]  buffer_word;
  logic              write_pointer;
  logic              read_pointer;
  logic              arrive;
  logic              awake;
  logic              fill;

  assign arrive = hit_valid && hit_ready_q;

  // Count the buffered words
  // The late take signal selects last, between counts formed from the
  // registers and hit_valid alone.
  always_comb begin
    if (take) begin
      count_next = arrive ? count : count - 2'd1;
    end else begin
      count_next = arrive ? count + 2'd1 : count;
    end
  end

  // Detect a full buffer
  // Ready falls at two words, or at one word while another arrives, unless
  // the head is taken.
  assign fill = count == 2'd2 || count == 2'd1 && arrive;

  // Register the count and ready
  // Ready is kept low after a core reset until the initial sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      awake <= 1'b0;
      hit_ready_q <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ arrive;
      read_pointer <= read_pointer ^ take;
      awake <= awake || !hold;
      hit_ready_q <= (awake || !hold) && !(fill && !take);
    end
  end

  // Store arriving words in turn
  // Words stay in place and the head is selected by pointer, so the late
  // take signal reaches only the pointers and the count. The free entry at
  // the write pointer samples hit_data every cycle and needs no enable from
  // hit_valid.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (count != 2'd2 && write_pointer == 1'(entry)) begin
        buffer_word[entry] <= hit_data;
      end
    end
  end

  // Bypass an empty buffer
  // An arriving word is presented at the head at once, so HASH can take it
  // at its own transfer edge. The word is still stored at the write pointer,
  // and a word taken at once moves both pointers without changing the count.
  assign head_valid = count != 2'd0 || arrive;
  assign head_word = count == 2'd0 ? hit_data : buffer_word[read_pointer];

endmodule
