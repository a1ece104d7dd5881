// Unknown-state check of the control outputs after reset

`timescale 1ps/1ps

module xcheck_tb;

  localparam int CLK_LOW_PS = 455;
  localparam int CLK_HIGH_PS = 454;
  localparam int TCK_HALF_PS = 10_000;
  localparam int RESET_CYCLES = 5;
  localparam int READY_LIMIT = 270;
  localparam int TAIL_CYCLES = 300;
  localparam logic [31:0] IDCODE = 32'h1D7E_006F;

  localparam logic [15:0] TRIGGER_ID = 16'h5A3C;
  localparam logic [2:0] TRIGGER_FIELD = 3'd2;
  localparam logic [11:0] RULE_ID = 12'hA51;

  // Acknowledge, rules fired, acknowledge, error
  localparam logic [7:0] EVENT_TYPES = {2'd2, 2'd1, 2'd0, 2'd1};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_valid = 1'b0;
  logic [63:0] hit_data = '0;
  logic        evt_ready = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire         hit_ready;
  wire         evt_valid;
  wire  [63:0] evt_data;
  wire         tdo;
  wire         tdo_en;
  wire  [15:0] scan_out;

  dre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data  (hit_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always #TCK_HALF_PS tck = ~tck;

  // Output checks
  bit          checking = 1'b0;
  bit          tap_checking = 1'b0;
  int          errors = 0;
  int          edges_checked = 0;
  int          shift_edges = 0;

  task automatic fail(input string message);
    errors++;
    $display("XCHECK FAIL at %0t ps: %s", $time, message);
    if (errors == 20) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Sample 100 ps after each clk edge, once the zero-delay netlist has settled
  always @(clk) begin
    #100;
    if (tap_checking && $isunknown(tdo_en)) fail("tdo_en is unknown");
    if (checking) begin
      edges_checked++;
      if ($isunknown(hit_ready)) fail("hit_ready is unknown");
      if ($isunknown(evt_valid)) fail("evt_valid is unknown");
      if (tdo_en === 1'b1) begin
        shift_edges++;
        if ($isunknown(tdo)) fail("tdo is unknown while tdo_en is high");
      end
      if (scan_en === 1'b1 && $isunknown(scan_out)) fail("scan_out is unknown while scan_en is high");
      if (evt_valid === 1'b1 && $isunknown(evt_data[63:62])) fail("event type is unknown while evt_valid is high");
      if (rst_n === 1'b0 && (hit_ready !== 1'b0 || evt_valid !== 1'b0)) fail("a stream handshake is high during reset");
    end
  end

  // Event collection
  logic [63:0] events[$];

  always @(negedge clk) begin
    if (checking && evt_valid === 1'b1 && evt_ready === 1'b1) begin
      events.push_back(evt_data);
    end
  end

  // Send one word, holding it until it transfers
  // The handshake is sampled at the falling edge, where hit_ready already
  // shows the value that the next rising edge will see.
  task automatic send(input logic [63:0] word);
    bit ready;
    @(negedge clk);
    hit_valid = 1'b1;
    hit_data = word;
    do begin
      ready = hit_ready === 1'b1;
      @(negedge clk);
    end while (!ready);
    hit_valid = 1'b0;
    hit_data = '0;
  endtask

  // Move the TAP by one tck cycle, returning tdo at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  logic [31:0] idcode_read = 'x;
  bit          tap_done = 1'b0;

  // Read IDCODE through the TAP
  task automatic read_idcode();
    logic out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, out);
      idcode_read[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_done = 1'b1;
  endtask

  // Record the words
  function automatic logic [127:0] rule_record();
    logic [127:0] record = '0;
    record[0] = 1'b1;
    record[16:1] = TRIGGER_ID;
    record[19:17] = TRIGGER_FIELD;
    record[31:20] = RULE_ID;
    record[34:32] = 3'd0;
    return record;
  endfunction

  function automatic logic [63:0] hit_word(input logic [9:0] slot, input logic [2:0] field,
                                           input logic [7:0] sequence_number, input logic [15:0] hit_id);
    return {2'd0, 1'b0, field, sequence_number, slot, 24'd0, hit_id};
  endfunction

  // Reset, traffic and TAP
  int          ready_cycles;
  logic [63:0] record_header;
  logic [63:0] seed_header;
  logic [63:0] reserved_word;
  logic [127:0] record;
  logic [63:0] word;

  initial begin
    $display("xcheck: power-up with every register unknown");
    repeat (3) @(negedge clk);

    // Assert both resets for their minimum lengths
    $display("xcheck: rst_n low for %0d clk cycles, trst_n low for one tck cycle", RESET_CYCLES);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1 tap_checking = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end

      // Check from the second rising edge with rst_n low, because the stream
      // ports are gated from a register that clk must load first
      begin
        repeat (2) @(posedge clk);
        $display("xcheck: checking from the second rising edge of clk in reset");
        checking = 1'b1;
      end
      begin
        #(2 * TCK_HALF_PS - 1);
        trst_n = 1'b1;
      end
    join

    // Wait for the end of the initialisation sweep
    fork
      read_idcode();
      begin
        ready_cycles = 0;
        while (hit_ready !== 1'b1 && ready_cycles <= READY_LIMIT) begin
          @(negedge clk);
          ready_cycles++;
        end
        if (hit_ready !== 1'b1) begin
          fail($sformatf("hit_ready still low %0d cycles after reset", READY_LIMIT));
        end else begin
          $display("xcheck: hit_ready rose %0d cycles after reset", ready_cycles);
        end

        // Send a record write, a hit on it, a seed write and a reserved word
        $display("xcheck: sending a record write, hits, a seed write and a reserved word");
        record = rule_record();
        record_header = {2'd1, 4'd1, 3'd0, 8'd0, 47'd0};
        send(record_header);
        send({2'd2, record[61:0]});
        send({2'd2, 8'd0, record[115:62]});
        send(hit_word(10'd5, TRIGGER_FIELD, 8'd1, TRIGGER_ID));
        send(hit_word(10'd9, 3'd4, 8'd7, 16'h0101));
        seed_header = {2'd1, 4'd2, 2'd0, 5'd3, 43'd0, 8'h11};
        send(seed_header);
        reserved_word = {2'd3, 62'h55};
        send(reserved_word);
        repeat (TAIL_CYCLES) @(negedge clk);
      end
    join
    checking = 1'b0;
    tap_checking = 1'b0;

    // Judge the events and the TAP read
    $display("xcheck: %0d clk edges checked, %0d with tdo_en high, %0d events", edges_checked, shift_edges,
             events.size());
    if (events.size() != 4) begin
      fail($sformatf("expected 4 events, saw %0d", events.size()));
    end
    foreach (events[index]) begin
      word = events[index];
      $display("xcheck: event %0d is %h", index, word);
      if (index < 4 && word[63:62] !== EVENT_TYPES[2 * index +: 2]) begin
        fail($sformatf("event %0d has type %0d, expected %0d", index, word[63:62], EVENT_TYPES[2 * index +: 2]));
      end
      if (index == 1 && word[11:0] !== RULE_ID) begin
        fail($sformatf("event 1 names rule %h, expected %h", word[11:0], RULE_ID));
      end
    end
    if (!tap_done || shift_edges == 0) fail("the TAP was never in a shift state");
    if (idcode_read !== IDCODE) fail($sformatf("IDCODE read %h, expected %h", idcode_read, IDCODE));

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #4_000_000;
    $display("XCHECK FAIL: watchdog expired");
    $finish;
  end

endmodule
