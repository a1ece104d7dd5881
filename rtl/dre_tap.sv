// Test access port

module dre_tap #(
  parameter int RAMS = 12
) (
  input  logic            tck,
  input  logic            trst_n,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,
  output logic            tdo_en,
  input  logic            start_rst_n,
  output logic            mbist_start,
  input  logic            mbist_done,
  input  logic [RAMS-1:0] mbist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D7E006F;
  localparam int STATUS_RAMS = RAMS < 14 ? RAMS : 14;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t       state_q;
  tap_state_t       state_next;
  tap_state_t       next_on_zero;
  tap_state_t       next_on_one;
  logic [3:0]       ir_shift_q;
  logic [3:0]       ir_q;
  logic             mbist_start_q;
  logic [31:0]      idcode_shift_q;
  logic [15:0]      status_shift_q;
  logic             bypass_q;
  logic [15:0]      status_word;
  logic             dr_serial;
  logic             tdo_q;
  logic             tdo_en_q;

  // Follow TMS through the controller states
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: begin
        next_on_zero = RUN_TEST_IDLE;
        next_on_one = TEST_LOGIC_RESET;
      end
      RUN_TEST_IDLE: begin
        next_on_zero = RUN_TEST_IDLE;
        next_on_one = SELECT_DR_SCAN;
      end
      SELECT_DR_SCAN: begin
        next_on_zero = CAPTURE_DR;
        next_on_one = SELECT_IR_SCAN;
      end
      CAPTURE_DR: begin
        next_on_zero = SHIFT_DR;
        next_on_one = EXIT1_DR;
      end
      SHIFT_DR: begin
        next_on_zero = SHIFT_DR;
        next_on_one = EXIT1_DR;
      end
      EXIT1_DR: begin
        next_on_zero = PAUSE_DR;
        next_on_one = UPDATE_DR;
      end
      PAUSE_DR: begin
        next_on_zero = PAUSE_DR;
        next_on_one = EXIT2_DR;
      end
      EXIT2_DR: begin
        next_on_zero = SHIFT_DR;
        next_on_one = UPDATE_DR;
      end
      UPDATE_DR: begin
        next_on_zero = RUN_TEST_IDLE;
        next_on_one = SELECT_DR_SCAN;
      end
      SELECT_IR_SCAN: begin
        next_on_zero = CAPTURE_IR;
        next_on_one = TEST_LOGIC_RESET;
      end
      CAPTURE_IR: begin
        next_on_zero = SHIFT_IR;
        next_on_one = EXIT1_IR;
      end
      SHIFT_IR: begin
        next_on_zero = SHIFT_IR;
        next_on_one = EXIT1_IR;
      end
      EXIT1_IR: begin
        next_on_zero = PAUSE_IR;
        next_on_one = UPDATE_IR;
      end
      PAUSE_IR: begin
        next_on_zero = PAUSE_IR;
        next_on_one = EXIT2_IR;
      end
      EXIT2_IR: begin
        next_on_zero = SHIFT_IR;
        next_on_one = UPDATE_IR;
      end
      UPDATE_IR: begin
        next_on_zero = RUN_TEST_IDLE;
        next_on_one = SELECT_DR_SCAN;
      end
    endcase

    if (tms) begin
      state_next = next_on_one;
    end else begin
      state_next = next_on_zero;
    end
  end

  // Register the controller state
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Shift and update the instruction
  // The instruction takes effect at the rising edge that leaves Update-IR,
  // not at the falling edge inside it, so only TDO uses the falling edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'd0;
      ir_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // Hold the start level while MBIST_RUN is the instruction
  // The TAP reset reaches this register through u_trst_sync, at least three
  // clk edges late, so that a start it follows at once is still sampled by
  // u_start_sync. Test-Logic-Reset clears it at the next tck edge as well.
  always_ff @(posedge tck or negedge start_rst_n) begin
    if (!start_rst_n) begin
      mbist_start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      mbist_start_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      mbist_start_q <= ir_shift_q == IR_MBIST_RUN;
    end
  end

  // Assemble the status word
  // Done and the fail flags arrive through their own synchronizers and are
  // read as levels, so a run that ends while tck is stopped is read once tck
  // has run two cycles. The engine clears the flags one clk cycle after done
  // falls, so a sample that still shows done holds that run's flags.
  always_comb begin
    status_word = '0;
    status_word[0] = mbist_done;
    status_word[1] = mbist_done && |mbist_fail;
    for (int ram = 0; ram < STATUS_RAMS; ram++) begin
      status_word[2 + ram] = mbist_done && mbist_fail[ram];
    end
  end

  // Capture and shift the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift_q <= 32'd0;
      status_shift_q <= 16'd0;
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       idcode_shift_q <= IDCODE_VALUE;
        IR_MBIST_STATUS: status_shift_q <= status_word;
        default:         bypass_q <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:       idcode_shift_q <= {tdi, idcode_shift_q[31:1]};
        IR_MBIST_STATUS: status_shift_q <= {tdi, status_shift_q[15:1]};
        default:         bypass_q <= tdi;
      endcase
    end
  end

  // Select the data register output
  always_comb begin
    case (ir_q)
      IR_IDCODE:       dr_serial = idcode_shift_q[0];
      IR_MBIST_STATUS: dr_serial = status_shift_q[0];
      default:         dr_serial = bypass_q;
    endcase
  end

  // Launch TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_en_q <= state_q == SHIFT_IR || state_q == SHIFT_DR;
      if (state_q == SHIFT_IR) begin
        tdo_q <= ir_shift_q[0];
      end else if (state_q == SHIFT_DR) begin
        tdo_q <= dr_serial;
      end else begin
        tdo_q <= 1'b0;
      end
    end
  end

  // Drive the outputs
  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;
  assign mbist_start = mbist_start_q;

endmodule
