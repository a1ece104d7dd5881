// Memory BIST engine

module dre_mbist #(
  parameter int RAMS = 12
) (
  input  logic                clk,
  input  logic                rst_n_sync,
  input  logic                start,
  input  logic                pipe_empty,
  output logic                hold,
  output logic [RAMS-1:0]     sel,
  output logic [RAMS-1:0]     ram_ce,
  output logic [RAMS-1:0]     ram_we,
  output logic [RAMS*8-1:0]   ram_addr,
  output logic [RAMS-1:0]     ram_wdata,
  input  logic [RAMS*128-1:0] ram_rdata,
  output logic                done,
  output logic [RAMS-1:0]     fail
);

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 128 / GROUPS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    PHASE_SWEEP,
    PHASE_IDLE,
    PHASE_DRAIN,
    PHASE_MARCH
  } phase_t;

  phase_t                   phase_q;
  phase_t                   phase_next;
  logic [2:0]               element_q;
  logic [7:0]               address_q;
  logic                     write_step_q;
  logic                     run_active_q;
  logic                     start_q;
  logic                     start_pending_q;
  logic                     empty_seen_q;

  logic                     two_ops;
  logic                     descending;
  logic                     read_value;
  logic                     write_value;
  logic                     op_read;
  logic                     last_address;
  logic                     run_begin;
  logic                     sweep_end;
  logic                     drain_end;

  logic                     hold_q;
  logic                     sel_next;
  logic                     ce_next;
  logic                     we_next;
  logic                     wdata_next;
  logic                     check_q;
  logic                     expect_q;
  logic                     check_data_q;
  logic                     expect_data_q;
  logic [RAMS*GROUPS-1:0]   group_mismatch_q;
  logic [RAMS-1:0]          ram_mismatch;
  logic                     done_q;
  logic [RAMS-1:0]          fail_q;

  // Decode the March C- element
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0).
  assign two_ops = element_q >= 3'd1 && element_q <= 3'd4;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign read_value = element_q == 3'd2 || element_q == 3'd4;
  assign write_value = element_q == 3'd1 || element_q == 3'd3;
  assign op_read = element_q != 3'd0 && !write_step_q;
  assign last_address = descending ? address_q == 8'd0 : address_q == 8'd255;

  // Detect phase ends
  // Gate run start and sweep end with the reset, so that a reset edge never
  // clears or sets the result. The drain needs two empty cycles in a row to
  // see a word admitted at the edge that raised hold.
  assign run_begin = rst_n_sync && phase_q == PHASE_IDLE && start_pending_q;
  assign sweep_end = rst_n_sync && phase_q == PHASE_SWEEP && address_q == 8'd255;
  assign drain_end = phase_q == PHASE_DRAIN && pipe_empty && empty_seen_q;

  // Choose the next phase
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_SWEEP: begin
        if (address_q == 8'd255) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_IDLE: begin
        if (start_pending_q) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (drain_end) begin
          phase_next = PHASE_MARCH;
        end
      end
      default: begin
        if (element_q == LAST_ELEMENT && last_address) begin
          phase_next = PHASE_SWEEP;
        end
      end
    endcase
  end

  // Capture the start edge
  // The edge register resets, so a start level still high after a core
  // reset requests a new run once the sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      start_q <= 1'b0;
      start_pending_q <= 1'b0;
    end else begin
      start_q <= start;
      if (start && !start_q) begin
        start_pending_q <= 1'b1;
      end else if (run_begin) begin
        start_pending_q <= 1'b0;
      end
    end
  end

  // Step through sweep and march
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      phase_q <= PHASE_SWEEP;
      element_q <= 3'd0;
      address_q <= 8'd0;
      write_step_q <= 1'b0;
      run_active_q <= 1'b0;
      empty_seen_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      empty_seen_q <= phase_q == PHASE_DRAIN && pipe_empty;

      case (phase_q)
        PHASE_SWEEP: begin
          address_q <= address_q + 8'd1;
          if (address_q == 8'd255) begin
            run_active_q <= 1'b0;
          end
        end
        PHASE_IDLE: begin
          if (start_pending_q) begin
            run_active_q <= 1'b1;
          end
        end
        PHASE_DRAIN: begin
          element_q <= 3'd0;
          address_q <= 8'd0;
          write_step_q <= 1'b0;
        end
        default: begin
          if (two_ops && !write_step_q) begin
            write_step_q <= 1'b1;
          end else begin
            write_step_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == LAST_ELEMENT) begin
              address_q <= 8'd0;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
            end
          end
        end
      endcase
    end
  end

  // Register hold and the read check
  // Hold stays high across the idle cycle between a sweep and a pending run,
  // because a run restarted by a core reset must not let hit_ready rise.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      hold_q <= 1'b1;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      hold_q <= phase_next != PHASE_IDLE || start_pending_q;
      check_q <= phase_q == PHASE_MARCH && op_read;
      expect_q <= read_value;
    end
  end

  // Compare read data in groups
  // Read data is valid in the cycle after the SRAM samples the read, so the
  // check and the expected value follow the bus by one more register.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      check_data_q <= 1'b0;
      expect_data_q <= 1'b0;
      group_mismatch_q <= '0;
    end else begin
      check_data_q <= check_q;
      expect_data_q <= expect_q;
      for (int ram = 0; ram < RAMS; ram++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_mismatch_q[ram * GROUPS + group] <= check_data_q
            && |(ram_rdata[ram * 128 + group * GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{expect_data_q}});
        end
      end
    end
  end

  // Reduce groups per SRAM
  always_comb begin
    for (int ram = 0; ram < RAMS; ram++) begin
      ram_mismatch[ram] = |group_mismatch_q[ram * GROUPS +: GROUPS];
    end
  end

  // Keep the result
  // Done and fail have no reset, because a core reset must not change a
  // result that the TAP has not read yet. The fail flags clear in the first
  // drain cycle, one edge after done, so that the TAP never samples done
  // still high beside flags already cleared.
  always_ff @(posedge clk) begin
    if (run_begin) begin
      done_q <= 1'b0;
    end else if (sweep_end && run_active_q) begin
      done_q <= 1'b1;
    end

    if (phase_q == PHASE_DRAIN) begin
      fail_q <= '0;
    end else if (rst_n_sync) begin
      fail_q <= fail_q | ram_mismatch;
    end
  end

  // Register a bus copy per SRAM
  // Give each SRAM its own copy of the select, enables, address and write
  // data, placed beside it. One select register driving the 1,656
  // multiplexers of all twelve SRAMs through one buffer tree missed setup by
  // 169.8 ps (run r05, func at SS after routing). The flow keeps every
  // register named bus_*_q, so that synthesis does not merge the copies.
  assign sel_next = phase_q == PHASE_SWEEP || phase_q == PHASE_MARCH;
  assign ce_next = phase_q == PHASE_SWEEP || phase_q == PHASE_MARCH;
  assign we_next = phase_q == PHASE_SWEEP || (phase_q == PHASE_MARCH && !op_read);
  assign wdata_next = phase_q == PHASE_MARCH && write_value;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic       bus_sel_q;
    logic       bus_ce_q;
    logic       bus_we_q;
    logic [7:0] bus_addr_q;
    logic       bus_wdata_q;

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        bus_sel_q <= 1'b0;
        bus_ce_q <= 1'b0;
        bus_we_q <= 1'b0;
        bus_addr_q <= 8'd0;
        bus_wdata_q <= 1'b0;
      end else begin
        bus_sel_q <= sel_next;
        bus_ce_q <= ce_next;
        bus_we_q <= we_next;
        bus_addr_q <= address_q;
        bus_wdata_q <= wdata_next;
      end
    end

    // Buffer the select
    // The mbist mode constraints set the case value on the output pin of
    // u_sel_buf, and the flow marks it dont_touch, so its name must not change.
    BUFx2_ASAP7_75t_R u_sel_buf (
      .A (bus_sel_q),
      .Y (sel[ram])
    );

    assign ram_ce[ram] = bus_ce_q;
    assign ram_we[ram] = bus_we_q;
    assign ram_addr[ram * 8 +: 8] = bus_addr_q;
    assign ram_wdata[ram] = bus_wdata_q;
  end

  // Drive the outputs
  assign hold = hold_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
