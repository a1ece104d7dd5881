// Straubing-DRE testbench

`timescale 1ns/1ps

module dre_tb;
  import dre_model_pkg::*;
  import dre_bench_pkg::*;

  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RESET_CORE = 1;
  localparam int RESET_TAP = 2;
  localparam int RESET_BOTH = 3;
  localparam bit [15:0] STATUS_PASS = 16'h0001;
  localparam bit [15:0] STATUS_FAULT_W2 = 16'h1003;

  // Core reset timing. The synchronizer catches a fall of rst_n at edge S, transfers
  // are still taken up to edge S + 1, and the core resets at edge S + 2. S is 1 here,
  // because zero-delay simulation has no window in which the first edge comes too
  // soon to count. The ports stay low for at least RESET_RELEASE_EDGES edges after
  // rst_n rises.
  localparam int RESET_MIN_CYCLES = 5;
  localparam int RESET_CATCH_EDGE = 1;
  localparam int RESET_GATE_EDGES = RESET_CATCH_EDGE + 1;
  localparam int RESET_RELEASE_EDGES = 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hit_valid_drive = 1'b0;
  logic hit_valid_flip = 1'b0;
  wire hit_valid = hit_valid_drive ^ hit_valid_flip;
  logic hit_ready;
  logic [63:0] hit_data = '0;
  logic evt_valid;
  logic evt_ready_drive = 1'b0;
  logic evt_ready_flip = 1'b0;
  wire evt_ready = evt_ready_drive ^ evt_ready_flip;
  logic [63:0] evt_data;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dre dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  string fault_name = "";
  int fault_from_ns = 0;
  int fault_until_ns = 0;
  longint cycle_limit = 400000;

  // Core clock from the period plusarg
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns);
      clk = 1'b1;
      #(period_ns - high_ns);
      clk = 1'b0;
    end
  end

  // Test clock, free running and unrelated to clk
  // A test can park tck low, which IEEE 1149.1 allows in any state, and start it
  // again with a rising edge at the moment of its choice.
  bit tck_park = 1'b0;
  bit tck_stopped = 1'b0;

  initial begin
    #3.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_park) begin
        tck_stopped = 1'b1;
        wait (!tck_park);
        tck_stopped = 1'b0;
      end
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
    end
  end

  // Bench state
  dre_stimulus stim;
  dre_scoreboard sb;
  dre_random ready_random;
  dre_random junk_random;

  longint cycle = 0;
  bit monitor_on = 1'b0;
  bit offer_busy = 1'b0;
  bit [63:0] offer_word = '0;
  longint offer_edge [$];
  realtime offer_time [$];

  int ready_mode = 0;
  int ready_percent = 100;
  bit probe_combinational = 1'b0;

  bit event_holding = 1'b0;
  longint event_present_edge = 0;
  bit [63:0] event_held_data = '0;
  longint last_activity = 0;
  longint stall_cycles = 0;
  longint low_streak = 0;
  longint longest_low = 0;
  longint longest_low_end = 0;
  longint release_edge = 0;
  bit awaiting_ready = 1'b0;
  bit bist_expected = 1'b0;
  longint last_ready_rise = 0;
  int reset_count = 0;
  bit reset_flush_pending = 1'b0;
  int reset_edges = 0;
  int gate_edge_hits = 0;
  int gate_edge_events = 0;
  int release_edges = 1000;

  // Port outputs between clk edges
  bit watch_ports = 1'b0;
  realtime last_edge_time = 0.0;
  bit ready_after_edge = 1'b0;
  bit valid_after_edge = 1'b0;
  bit port_moved = 1'b0;
  realtime port_move_time = 0.0;
  string port_move_name = "";

  function automatic void note(string text);
    dre_report::note(text);
  endfunction

  function automatic void fail(string text);
    dre_report::fail(text);
  endfunction

  function automatic void resync_plan();
    stim.resync(sb.model, offer_busy, offer_word);
  endfunction

  function automatic void flush_offers();
    stim.flush(sb.model, offer_busy, offer_word);
  endfunction

  function automatic void bist_clear();
    sb.model.clear_memories();
    resync_plan();
  endfunction

  // Sample both streams at the edge, then drive the next cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
    dre_report::cycle = cycle;
    last_edge_time = $realtime;
    if (!rst_n) reset_edges++;
    else if (release_edges < 1000) release_edges++;
    if (monitor_on && !dre_report::finished) begin
      // no transfer once the reset has reached the logic behind the ports
      if (!rst_n && reset_edges > RESET_GATE_EDGES) begin
        if (hit_ready) fail($sformatf("hit_ready high at edge %0d of a core reset", reset_edges));
        if (evt_valid) fail($sformatf("evt_valid high at edge %0d of a core reset", reset_edges));
      end
      if (rst_n && release_edges <= RESET_RELEASE_EDGES) begin
        if (hit_ready) fail($sformatf("hit_ready high at edge %0d after rst_n rose", release_edges));
        if (evt_valid) fail($sformatf("evt_valid high at edge %0d after rst_n rose", release_edges));
      end

      // outputs held from just after the last edge until this one
      if (watch_ports) begin
        if (port_moved) begin
          fail($sformatf("%s changed %0.3f ns after a clk edge, before the next edge", port_move_name, port_move_time));
        end else if (hit_ready !== ready_after_edge || evt_valid !== valid_after_edge) begin
          fail("hit_ready or evt_valid differs from its value just after the last edge");
        end
      end
      port_moved = 1'b0;

      // ready after the reset sweep
      if (awaiting_ready && rst_n) begin
        if (hit_ready) begin
          last_ready_rise = cycle - 1 - release_edge;
          awaiting_ready = 1'b0;
          if (!bist_expected && last_ready_rise > 270) begin
            fail($sformatf("hit_ready rose %0d cycles after rst_n, more than 270", last_ready_rise));
          end
        end else if (!bist_expected && cycle - release_edge > 272) begin
          fail("hit_ready did not rise within 270 cycles of rst_n");
          awaiting_ready = 1'b0;
        end
      end

      // event stream
      if (evt_valid) begin
        if (!event_holding) begin
          event_holding = 1'b1;
          event_present_edge = cycle - 1;
          event_held_data = evt_data;
        end else if (evt_data !== event_held_data) begin
          fail($sformatf("evt_data changed from %h to %h before its transfer", event_held_data, evt_data));
        end
        last_activity = cycle;
        if (evt_ready) begin
          sb.check(evt_data, event_present_edge, cycle);
          event_holding = 1'b0;
          if (!rst_n && reset_edges == RESET_GATE_EDGES) gate_edge_events++;
        end
      end else begin
        if (event_holding && !reset_flush_pending) begin
          fail($sformatf("evt_valid fell before word %h transferred", event_held_data));
        end
        event_holding = 1'b0;
      end

      // hit stream
      if (hit_valid && hit_ready) begin
        if (hit_data !== offer_word) fail("bench drove a word other than the one offered");
        sb.accept(hit_data, cycle, $realtime);
        offer_busy = 1'b0;
        if (!rst_n && reset_edges == RESET_GATE_EDGES) gate_edge_hits++;
        last_activity = cycle;
      end
      if (rst_n && hit_valid && !hit_ready) begin
        stall_cycles++;
        low_streak++;
        if (low_streak > longest_low) begin
          longest_low = low_streak;
          longest_low_end = cycle;
        end
      end else begin
        low_streak = 0;
      end

      // Words taken at the edges before the gating are lost with the rest in flight
      if (reset_flush_pending && (reset_edges >= RESET_GATE_EDGES || rst_n)) begin
        reset_flush_pending = 1'b0;
        sb.core_reset();
        event_holding = 1'b0;
        resync_plan();
      end

      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
        dre_report::verdict();
      end
    end

    // next offer
    if (!offer_busy && stim != null && stim.offers.size() > 0) begin
      if (stim.offers[0].gap > 0) begin
        stim.offers[0].gap = stim.offers[0].gap - 1;
      end else begin
        offer_t item;
        item = stim.offers.pop_front();
        offer_word = item.word;
        offer_busy = 1'b1;
        offer_edge.push_back(cycle + 1);
        offer_time.push_back($realtime);
      end
    end
    hit_valid_drive <= offer_busy;
    hit_data <= offer_busy ? offer_word : (junk_random != null ? junk_random.word64() : 64'd0);
    case (ready_mode)
      0: evt_ready_drive <= 1'b1;
      1: evt_ready_drive <= 1'b0;
      default: evt_ready_drive <= ready_random.chance(ready_percent);
    endcase
  end

  // Core reset falls: the block forgets everything in flight after the next edge
  always @(negedge rst_n) begin
    reset_edges = 0;
    if (monitor_on) begin
      reset_count++;
      reset_flush_pending = 1'b1;
      awaiting_ready = 1'b0;
    end
  end

  always @(posedge rst_n) begin
    release_edges = 0;
    if (monitor_on) begin
      release_edge = cycle;
      last_ready_rise = -1;
      awaiting_ready = 1'b1;
    end
  end

  // Sample the outputs just after each edge, and catch any change between edges
  always @(posedge clk) begin
    #0.002;
    ready_after_edge = hit_ready;
    valid_after_edge = evt_valid;
  end

  function automatic void port_change(string name);
    if (watch_ports && $realtime != last_edge_time) begin
      if (!port_moved) begin
        port_move_time = $realtime - last_edge_time;
        port_move_name = name;
      end else if (port_move_name != name) begin
        port_move_name = {port_move_name, " and ", name};
      end
      port_moved = 1'b1;
    end
  endfunction

  always @(hit_ready) port_change("hit_ready");
  always @(evt_valid) port_change("evt_valid");

  // Flip the other side's signal in mid-cycle: ready and valid must not follow it
  always @(negedge clk) begin
    if (probe_combinational && monitor_on && rst_n) begin
      bit valid_before;
      bit ready_before;
      valid_before = evt_valid;
      ready_before = hit_ready;
      evt_ready_flip = 1'b1;
      hit_valid_flip = 1'b1;
      #0.001;
      if (evt_valid !== valid_before) fail("evt_valid follows evt_ready within the cycle");
      if (hit_ready !== ready_before) fail("hit_ready follows hit_valid within the cycle");
      evt_ready_flip = 1'b0;
      hit_valid_flip = 1'b0;
    end
  end

  // Waiting
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.001;
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start;
    ready_mode = 0;
    start = cycle;
    while (!(stim.offers.size() == 0 && !offer_busy && sb.expected.size() == 0 && cycle - last_activity >= 24)) begin
      step();
      if (cycle - start > limit) begin
        if (sb.expected.size() > 0) fail($sformatf("event words missing: %s", sb.missing()));
        else fail($sformatf("%0d words not accepted within %0d cycles", stim.offers.size() + offer_busy, limit));
        sb.expected.delete();
        break;
      end
    end
  endtask

  task automatic wait_ready(int limit = 4000);
    longint start;
    start = cycle;
    while (!(rst_n && hit_ready)) begin
      step();
      if (cycle - start > limit) begin
        fail("hit_ready stays low");
        break;
      end
    end
  endtask


  //--------------------------------------------------------------------------------------------
  // Test access port: one engine drives TMS and TDI, tests queue steps and wait
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  typedef struct {
    bit mode;
    bit data;
    bit mark;
  } tap_step_t;

  tap_state_t tap_state = TAP_RESET;
  tap_step_t tap_steps [$];
  tap_step_t tap_current;
  bit tap_active = 1'b0;
  bit tap_sampled [$];
  longint tap_mark_cycle = 0;
  event tap_marked;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(negedge trst_n) tap_state = TAP_RESET;

  // Drive on the falling edge of tck
  always @(negedge tck) begin
    if (!tap_active && tap_steps.size() > 0) begin
      tap_current = tap_steps.pop_front();
      tms = tap_current.mode;
      tdi = tap_current.data;
      tap_active = 1'b1;
    end
  end

  // Sample on the rising edge; tdo_en still shows the state entered one edge earlier
  always @(posedge tck) begin
    if (tap_active) begin
      tap_sampled.push_back(tdo);
      if (trst_n) begin
        if (tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
          fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
        end
        tap_state = tap_next(tap_state, tap_current.mode);
      end
      if (tap_current.mark) begin
        tap_mark_cycle = cycle;
        ->tap_marked;
      end
      tap_active = 1'b0;
    end
  end

  function automatic void tap_push(bit mode, bit data = 1'b0, bit mark = 1'b0);
    tap_step_t item;
    item.mode = mode;
    item.data = data;
    item.mark = mark;
    tap_steps.push_back(item);
  endfunction

  task automatic tap_wait();
    wait (tap_steps.size() == 0 && !tap_active);
  endtask

  // Park tck low from its next falling edge
  task automatic tck_stop();
    tck_park = 1'b1;
    wait (tck_stopped);
  endtask

  task automatic tck_start();
    tck_park = 1'b0;
    wait (!tck_stopped);
  endtask

  // Reset pulse at the first clk edge after the delay, 0.3 of a period past it
  task automatic pulse_reset(int kind, real delay_ns, int core_cycles = RESET_MIN_CYCLES);
    #(delay_ns);
    @(posedge clk);
    #(0.3 * period_ns);
    if (kind == RESET_CORE || kind == RESET_BOTH) rst_n = 1'b0;
    if (kind == RESET_TAP || kind == RESET_BOTH) trst_n = 1'b0;
    fork
      begin
        if (kind == RESET_CORE || kind == RESET_BOTH) begin
          #(core_cycles * period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind == RESET_TAP || kind == RESET_BOTH) begin
          #(TCK_PERIOD_NS);
          // release with TMS high, so the TAP stays in Test-Logic-Reset
          wait (!tap_active && tap_steps.size() == 0);
          tms = 1'b1;
          trst_n = 1'b1;
        end
      end
    join
  endtask

  // Place a reset the given time after the next marked step
  task automatic reset_after_mark(int kind, real delay_ns);
    fork
      begin
        automatic int reset_kind = kind;
        automatic real delay = delay_ns;
        @(tap_marked);
        pulse_reset(reset_kind, delay);
      end
    join_none
  endtask

  task automatic tap_idle();
    if (!(tap_state inside {TAP_IDLE, TAP_RESET, TAP_UPDATE_DR, TAP_UPDATE_IR})) begin
      repeat (5) tap_push(1'b1);
      tap_wait();
      if (tap_state != TAP_RESET) fail("five TMS ones did not reach Test-Logic-Reset");
    end
    if (tap_state != TAP_IDLE) begin
      tap_push(1'b0);
      tap_wait();
    end
  endtask

  // Load an instruction; the Update-IR step is marked
  task automatic tap_ir(bit [3:0] code, int reset_kind = 0, real offset_ns = 0.0);
    bit [3:0] captured;
    tap_idle();
    tap_sampled.delete();
    tap_push(1'b1);
    tap_push(1'b1);
    tap_push(1'b0);
    tap_push(1'b0);
    for (int i = 0; i < 4; i++) tap_push(i == 3, code[i]);
    tap_push(1'b1, 1'b0, 1'b1);
    tap_push(1'b0);
    if (reset_kind != 0) reset_after_mark(reset_kind, offset_ns);
    tap_wait();
    for (int i = 0; i < 4; i++) captured[i] = tap_sampled[4 + i];
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b, not 0001", captured));
  endtask

  // Scan a data register; a reset can be placed relative to the Capture-DR edge
  task automatic tap_dr(int bits, bit [63:0] data_in, output bit [63:0] data_out,
                        input int reset_kind = 0, input real offset_ns = 0.0);
    tap_idle();
    tap_sampled.delete();
    tap_push(1'b1, 1'b0, 1'b1);
    tap_push(1'b0);
    tap_push(1'b0);
    for (int i = 0; i < bits; i++) tap_push(i == bits - 1, data_in[i]);
    tap_push(1'b1);
    tap_push(1'b0);
    if (reset_kind != 0) reset_after_mark(reset_kind, 2.0 * TCK_PERIOD_NS + offset_ns);
    tap_wait();
    data_out = '0;
    for (int i = 0; i < bits; i++) data_out[i] = tap_sampled[3 + i];
  endtask

  task automatic check_idcode(string label);
    bit [63:0] value;
    tap_dr(32, stim.random.word64(), value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE read %h", label, value[31:0]));
    else note($sformatf("%s: IDCODE %h", label, value[31:0]));
  endtask

  task automatic check_status(bit [15:0] expected_status, string label, int reset_kind = 0, real offset_ns = 0.0);
    bit [63:0] value;
    tap_dr(16, '0, value, reset_kind, offset_ns);
    if (value[15:0] !== expected_status) begin
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", label, value[15:0], expected_status));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Memory BIST hold: words offered during a run wait in the two-entry input buffer
  int hold_first_source = 0;

  function automatic void hold_window_open();
    longest_low = 0;
    low_streak = 0;
    longest_low_end = 0;
    hold_first_source = stim.next_id();
  endfunction

  function automatic void check_hold(string label, bit run_expected, longint run_start, int run_limit = 3040,
                                      bit restarted = 1'b0);
    longint streak_start;
    int early;
    streak_start = longest_low_end - longest_low + 1;
    if (run_expected) begin
      if (longest_low < 2560) fail($sformatf("%s: admission held %0d cycles, too short for a March C- run", label, longest_low));
      early = 0;
      for (int s = hold_first_source; s < sb.accepted_count; s++) begin
        if (sb.accept_edge[s] < streak_start) early++;
      end
      if (early > 2) fail($sformatf("%s: %0d words accepted after the run started", label, early));

      // hit_ready stays low from the reset to the end of a restarted run
      if (restarted && early > 0) begin
        fail($sformatf("%s: %0d words accepted between the reset sweep and the restarted run", label, early));
      end
      if (restarted && release_edge + last_ready_rise < longest_low_end) begin
        fail($sformatf("%s: hit_ready rose %0d cycles after rst_n, before the restarted run ended %0d cycles after it",
                       label, last_ready_rise, longest_low_end - release_edge));
      end
      // hit_ready stays high through the drain and the run until the input buffer is full
      if (!restarted && early < 2) fail($sformatf("%s: hit_ready fell with %0d words in the input buffer", label, early));
      if (longest_low_end - run_start > run_limit) begin
        fail($sformatf("%s: the run ended %0d cycles after its start", label, longest_low_end - run_start));
      end
      note($sformatf("%s: admission held %0d cycles, run ended %0d cycles after the start", label,
                     longest_low, longest_low_end - run_start));
    end else if (longest_low > 300) begin
      fail($sformatf("%s: admission held %0d cycles with no run", label, longest_low));
    end
  endfunction

  // Fresh block after a core reset: no seeds, no records, zero contexts
  task automatic check_fresh(string label);
    note($sformatf("%s: check seeds, table and contexts are cleared", label));
    stim.send(stim.reserved_word());
    stim.clear_tags();
    for (int k = 0; k < WAYS; k++) stim.add_fixed_tag(3'(k), 16'(stim.random.next()));
    for (int k = 0; k < WAYS; k++) stim.send(stim.tag_hit(k, 1000 + k));
    for (int k = 0; k < WAYS; k++) begin
      stim.need_clear();
      stim.need_tag(0, k);
      stim.write_record(k, 8'd0, stim.record_of(k, stim.new_rule(), 1));
    end
    for (int k = 0; k < WAYS; k++) stim.send(stim.tag_hit(k, 1000 + k));
    for (int k = 0; k < WAYS; k++) stim.send(stim.tag_hit(k, 1010 + k));
    wait_quiet();
  endtask

  // Read back contexts with hits whose records test their history
  task automatic probe_slots(int slots [$], int per_slot);
    foreach (slots[i]) begin
      for (int j = 0; j < per_slot; j++) stim.send(stim.probe_hit(slots[i]), 1);
    end
    wait_quiet();
  endtask

  task automatic setup_probe(int tags = 24);
    stim.write_seeds_random();
    stim.configure_probe(tags);
    wait_quiet();
  endtask

  // Slot merged last before a core reset or a memory BIST run
  // Neither resets the MERGE register's slot and context, so the first hit after
  // them goes to that slot. Flow starts leave the slot with a nonzero flow tag, which
  // every fired event word carries, and the hits after must find the slot's context
  // zero, tag included. Only configuration and reserved words are sent between the
  // last hit before and the first hit after.
  task automatic last_merge_cleared(string label, bit bist);
    int slots [$];
    longint checked_before;
    slots.push_back(stim.draw(0, SLOTS - 1));
    note($sformatf("%s: slot %0d merged last before it, read first after it", label, slots[0]));
    setup_probe();
    for (int i = 0; i < 3; i++) stim.send(stim.probe_hit(slots[0], 100));
    while (stim.plan.flow_context[slots[0]][255:246] == '0) stim.send(stim.probe_hit(slots[0], 100));
    probe_slots(slots, 2);
    if (bist) begin
      bist_run_passing(label);
      for (int t = 0; t < stim.tag_field.size(); t++) stim.write_probe_records(t);
    end else begin
      pulse_reset(RESET_CORE, 0.0);
      wait_ready();
      setup_probe();
    end
    wait_quiet();
    checked_before = sb.words_checked;
    probe_slots(slots, 3);
    // Each probe hit fires its tag's first record, so each gives at least one word
    if (sb.words_checked - checked_before < 3) begin
      fail($sformatf("%s: %0d event words checked for three hits on slot %0d", label,
                     sb.words_checked - checked_before, slots[0]));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Peak workload
  task automatic test_workload();
    int tag_total;
    int hits_total;
    int first;
    int last;
    int fire_way;
    int count;
    longint cycles;
    longint latency;
    longint worst;
    real rate;

    tag_total = 128;
    hits_total = 10240;
    note("write seeds and 128 buckets whose four ways all match their tag, one firing");
    stim.write_seeds_random();
    stim.clear_tags();
    for (int i = 0; i < tag_total; i++) void'(stim.add_tag(3'(i % 5)));
    for (int t = 0; t < tag_total; t++) begin
      fire_way = stim.draw(0, WAYS - 1);
      for (int w = 0; w < WAYS; w++) begin
        stim.need_clear();
        count = stim.draw(1, 4);
        if (w == fire_way) begin
          for (int k = 0; k < count; k++) stim.need_tag(k, t);
        end else begin
          // field 5 is never hit in this run, so the record cannot fire
          for (int k = 0; k < count; k++) stim.need_tag(k, stim.draw(0, tag_total - 1));
          stim.need_field[stim.draw(0, count - 1)] = 3'd5;
        end
        stim.write_record(w, stim.tag_bucket[t], stim.record_of(t, stim.new_rule(), count));
      end
    end
    wait_quiet();

    note($sformatf("offer %0d hits on every cycle, flows over all four banks", hits_total));
    first = stim.next_id();
    for (int i = 0; i < hits_total; i++) stim.send(stim.tag_hit(stim.draw(0, tag_total - 1), stim.draw(0, SLOTS - 1), stim.chance(2)));
    last = stim.next_id() - 1;
    wait_quiet(hits_total + 4000);

    cycles = sb.accept_edge[last] - offer_edge[first] + 1;
    rate = 100.0 * real'(hits_total) / real'(cycles);
    worst = 0;
    for (int s = first; s <= last; s++) begin
      if (sb.expected_words[s] != 1) fail($sformatf("workload hit %0d fires %0d words, not one rule", s, sb.expected_words[s]));
      if (sb.last_transfer.exists(s)) begin
        latency = sb.last_transfer[s] - sb.accept_edge[s];
        if (latency > worst) worst = latency;
      end
    end
    note($sformatf("%0d hits accepted in %0d cycles, %0d held", hits_total, cycles, cycles - hits_total));
    $display("FIGURE hit_rate_pct %0.2f", rate);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE peak_start_ns %0.3f", offer_time[first]);
    $display("FIGURE peak_end_ns %0.3f", sb.accept_time[last]);
    if (cycles != longint'(hits_total)) fail($sformatf("hit rate %0.2f%%, not 100%%", rate));
    if (worst > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, above %0d", worst, LATENCY_LIMIT));
  endtask

  //--------------------------------------------------------------------------------------------
  // Many hits on one context bank
  // Each bank takes 24 new flows in a row, then their contexts are built in turn and
  // every segment bit is read back. Flows come in complementary pairs, so that each
  // probe record sees its bit both set and clear. The first group is read while the
  // write-back buffer still holds it, the others from the SRAM.
  task automatic bank_bits();
    int slots [$];
    int group [$];
    int slot;
    int set;
    int first;
    int pause;
    bit any;
    bit [5:0][31:0] pattern;
    bit [63:0] writers [24][$];

    note("bit probes: write seeds that place each hit's bits by its ID");
    stim.write_seeds_direct();
    for (int bank = 0; bank < 4; bank++) begin
      set = 4 * bank;
      stim.write_bit_probes(set % FIELDS, (7 * set + 3) % 32, set % 4, set / 4);
      wait_quiet();

      // Build 24 flows of this bank
      slots.delete();
      while (slots.size() < 24) begin
        slot = 4 * stim.draw(0, 255) + bank;
        if (!(slot inside {slots})) slots.push_back(slot);
      end
      foreach (slots[i]) begin
        if (i % 2 == 0) pattern = stim.random_pattern();
        else pattern = ~pattern;
        stim.pattern_hits(slots[i], pattern);
        writers[i] = stim.words;
      end
      note($sformatf("bank %0d: 24 flow starts in a row on distinct slots, then their contexts in turn", bank));
      first = stim.next_id();
      for (int round = 0; round < 200; round++) begin
        any = 1'b0;
        foreach (slots[i]) begin
          if (round < writers[i].size()) begin
            stim.send(writers[i][round]);
            any = 1'b1;
          end
        end
        if (!any) break;
      end

      // Read each group of six under its own probe set
      for (int part = 0; part < 4; part++) begin
        if (part > 0) begin
          set = 4 * bank + part;
          stim.write_bit_probes(set % FIELDS, (7 * set + 3) % 32, set % 4, set / 4);
        end
        group.delete();
        for (int i = 0; i < 6; i++) group.push_back(slots[6 * part + i]);
        stim.read_bits(group);
        wait_quiet();
      end

      // Check that admission paused within the first 20 hits
      pause = 0;
      for (int i = 1; i < 20 && pause == 0; i++) begin
        if (sb.accept_edge[first + i] - sb.accept_edge[first + i - 1] > 1) pause = i;
      end
      if (pause == 0) fail($sformatf("bank %0d: admission did not pause in 20 hits in a row on distinct slots", bank));
      else note($sformatf("bank %0d: admission paused after %0d hits in a row; every context bit read back", bank, pause));
    end
  endtask

  // Lone hits after short bursts on one bank
  // The buffer drains one entry a cycle once its bank is idle, so sweeping the
  // delay puts the lone hit at every point of the drain.
  task automatic bank_drain();
    int slots [$];
    int slot;
    int tag;
    int source;

    stim.clear_tags();
    tag = stim.add_tag(3'd4);
    stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
    wait_quiet();
    sb.log_presents = 1'b1;
    note("lone hits at each delay after 1 to 12 hits in a row on distinct slots of one bank");
    for (int length = 1; length <= 12; length++) begin
      for (int delay = 0; delay < length + 8; delay++) begin
        slots.delete();
        while (slots.size() < length) begin
          slot = 4 * stim.draw(0, 255) + length % 4;
          if (!(slot inside {slots})) slots.push_back(slot);
        end
        foreach (slots[i]) stim.send(stim.pair_hit(slots[i], stim.draw(0, 5), stim.draw(0, 31), stim.draw(0, 31), 8'd0));
        source = stim.next_id();
        stim.send(stim.tag_hit(tag, stim.draw(0, SLOTS - 1)), delay);
        wait_quiet();
        sb.check_lone_hit(source, $sformatf("lone hit %0d cycles after %0d hits on one bank", delay, length));
      end
    end
    sb.log_presents = 1'b0;
  endtask

  // Admission on one bank, judged against the write-back buffer rules
  // A probe hit gives one event word, presented six edges after the hit enters
  // HASH, so its HASH edge is read from the event stream. The buffer is then
  // replayed from those edges: 16 entries, one reserved by each hit at
  // admission, an entry written one edge after MERGE, and one SRAM write of a
  // dirty entry at every ISSUE edge that does not read its bank. The runs use
  // distinct slots, so that every hit needs an entry of its own.
  localparam int BUFFER_DEPTH = 16;
  localparam int HOLD_FLOOR = 14;

  task automatic bank_admission(string label, int first, int count);
    longint transfer [$];
    longint enter [$];
    int bank [$];
    longint earliest;
    longint expected;
    longint edge_number;
    int writable [4];
    int freed;
    int reserved;
    int entered;
    int waiting;
    int held;
    int first_held;
    int next_dirty;
    int port_low;
    bit read_now [4];
    bit ok;

    // HASH edge of each hit from its event
    ok = 1'b1;
    for (int i = 0; i < count; i++) begin
      int source;
      source = first + i;
      if (sb.expected_words[source] != 1 || sb.source_chained[source] || !sb.first_present.exists(source)) begin
        fail($sformatf("%s: hit %0d gives %0d words, so its HASH edge cannot be read", label, i + 1, sb.expected_words[source]));
        ok = 1'b0;
      end else begin
        transfer.push_back(sb.accept_edge[source]);
        enter.push_back(sb.first_present[source] - FIRST_WORD_EDGE);
        bank.push_back(int'(sb.accepted_word[source][41:40]));
        if (enter[i] < transfer[i] || (i > 0 && enter[i] <= enter[i - 1])) begin
          fail($sformatf("%s: hit %0d transferred at edge %0d but entered HASH at edge %0d, after hit %0d at %0d",
                         label, i + 1, transfer[i], enter[i], i, (i > 0) ? enter[i - 1] : 0));
          ok = 1'b0;
        end
      end
    end
    if (!ok) return;

    // Replay the buffer edge by edge
    foreach (writable[b]) writable[b] = 0;
    freed = 0;
    entered = 0;
    next_dirty = 0;
    held = 0;
    first_held = -1;
    for (edge_number = enter[0]; edge_number <= enter[count - 1]; edge_number++) begin
      // frees at this edge, counted before the hit that enters at it
      foreach (read_now[b]) read_now[b] = 1'b0;
      for (int j = 0; j < entered; j++) begin
        if (enter[j] + 1 == edge_number) read_now[bank[j]] = 1'b1;
      end
      while (next_dirty < entered && enter[next_dirty] + 5 <= edge_number) begin
        writable[bank[next_dirty]]++;
        next_dirty++;
      end

      // hit waiting at HASH while no entry can be written yet
      if (entered < count && edge_number < enter[entered]) begin
        earliest = (entered == 0) ? transfer[0] : ((transfer[entered] > enter[entered - 1] + 1) ? transfer[entered] : enter[entered - 1] + 1);
        if (edge_number >= earliest) begin
          reserved = entered - freed;
          held++;
          if (first_held < 0) first_held = entered;
          if (reserved < HOLD_FLOOR) begin
            fail($sformatf("%s: hit %0d held at edge %0d with %0d of %0d entries reserved", label, entered + 1,
                           edge_number - enter[0], reserved, BUFFER_DEPTH));
          end
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (!read_now[b] && writable[b] > 0) begin
          writable[b]--;
          freed++;
        end
      end

      // hit entering HASH at this edge takes its reservation
      if (entered < count && edge_number == enter[entered]) begin
        reserved = entered + 1 - freed;
        if (reserved > BUFFER_DEPTH) begin
          fail($sformatf("%s: hit %0d entered HASH at edge %0d with %0d entries reserved, more than %0d", label,
                         entered + 1, edge_number - enter[0], reserved, BUFFER_DEPTH));
        end
        entered++;
      end
    end

    // Port: a hit transfers unless two words already wait in the input buffer
    port_low = 0;
    for (int i = 1; i < count; i++) begin
      expected = transfer[i - 1] + 1;
      forever begin
        waiting = i;
        for (int j = 0; j < i; j++) if (enter[j] <= expected - 1) waiting--;
        if (waiting < 2) break;
        expected++;
      end
      port_low += int'(transfer[i] - transfer[i - 1] - 1);
      if (transfer[i] != expected) begin
        fail($sformatf("%s: hit %0d transferred at edge %0d, expected %0d from the input buffer", label, i + 1,
                       transfer[i] - transfer[0], expected - transfer[0]));
      end
    end

    if (count > BUFFER_DEPTH && held == 0) fail($sformatf("%s: %0d hits went through without a hold", label, count));
    note($sformatf("%s: first hold at hit %0d, HASH held %0d edges, hit_ready low %0d edges, %0d hits in %0d edges",
                   label, first_held + 1, held, port_low, count, enter[count - 1] - enter[0] + 1));
  endtask

  // Hits on distinct slots of one bank, with every fourth hit elsewhere when mixed
  task automatic bank_run(int bank, int count, bit mixed);
    int slots [$];
    int slot;
    int first;
    string label;

    label = mixed ? $sformatf("bank %0d: %0d hits, three in four on it", bank, count)
                  : $sformatf("bank %0d: %0d hits in a row", bank, count);
    note($sformatf("%s, on distinct slots", label));
    while (slots.size() < count) begin
      slot = 4 * stim.draw(0, 255) + ((mixed && slots.size() % 4 == 3) ? (bank + stim.draw(1, 3)) % 4 : bank);
      if (!(slot inside {slots})) slots.push_back(slot);
    end
    wait_quiet();
    first = stim.next_id();
    foreach (slots[i]) stim.send(stim.probe_hit(slots[i]));
    wait_quiet();
    bank_admission(label, first, count);
    probe_slots(slots, 2);
  endtask

  task automatic test_bank();
    int slots [$];
    int slot;
    longint stalls;

    bank_bits();
    bank_drain();
    setup_probe();
    for (int bank = 0; bank < 4; bank++) begin
      bank_run(bank, 40, 1'b0);
      bank_run(bank, 64, 1'b1);
    end
    for (int bank = 0; bank < 4; bank++) begin
      slots.delete();
      while (slots.size() < 6) begin
        slot = 4 * stim.draw(0, 255) + bank;
        if (!(slot inside {slots})) slots.push_back(slot);
      end
      note($sformatf("bank %0d: 20 hits in a row on six slots", bank));
      stalls = stall_cycles;
      stim.send(stim.probe_hit(slots[0]));
      stim.send(stim.probe_hit(slots[0]));
      stim.send(stim.probe_hit(slots[1]));
      stim.send(stim.probe_hit(slots[0]));
      stim.send(stim.probe_hit(slots[0], 100));
      for (int i = 0; i < 15; i++) stim.send(stim.probe_hit(slots[stim.draw(0, 5)], 10));
      wait_quiet();
      note($sformatf("bank %0d: admission held %0d cycles; read back every context", bank, stall_cycles - stalls));
      probe_slots(slots, 6);
    end

    note("bank 1: 64 hits in a row over 12 slots");
    slots.delete();
    for (int i = 0; i < 12; i++) slots.push_back(4 * (5 * i + 3) + 1);
    stalls = stall_cycles;
    for (int i = 0; i < 64; i++) stim.send(stim.probe_hit(slots[stim.draw(0, 11)], 8));
    wait_quiet();
    note($sformatf("admission held %0d cycles", stall_cycles - stalls));
    probe_slots(slots, 3);

    note("bank 3: 48 hits alternating two slots, then 32 on one slot");
    slots.delete();
    slots.push_back(4 * 17 + 3);
    slots.push_back(4 * 200 + 3);
    for (int i = 0; i < 48; i++) stim.send(stim.probe_hit(slots[i % 2], 6));
    for (int i = 0; i < 32; i++) stim.send(stim.probe_hit(slots[0], 6));
    wait_quiet();
    probe_slots(slots, 8);

    note("bank 2: 96 hits over 24 slots with flow starts");
    slots.delete();
    for (int i = 0; i < 24; i++) slots.push_back(4 * (10 * i + 1) + 2);
    stalls = stall_cycles;
    for (int i = 0; i < 96; i++) stim.send(stim.probe_hit(slots[stim.draw(0, 23)], 15));
    wait_quiet();
    note($sformatf("admission held %0d cycles", stall_cycles - stalls));
    probe_slots(slots, 2);
  endtask

  //--------------------------------------------------------------------------------------------
  // Chained buckets
  function automatic bit [7:0] chain_target(int tag);
    bit [127:0] record;
    for (int w = 0; w < WAYS; w++) begin
      record = stim.plan.table_entry[w][stim.tag_bucket[tag]];
      if (record[0] && record[107]) return record[115:108];
    end
    return stim.tag_bucket[tag];
  endfunction

  task automatic test_chain();
    int plain [$];
    int chained [$];
    int lone [$];
    int ids [$];
    int tag;
    int chain_way;
    int lowest;
    int full;
    int chain_only;
    int source;
    int chains_before;
    longint base;
    longint expected_edge;
    longint own_first [int];
    bit [7:0] target;
    bit [7:0] other;
    bit [127:0] record;

    sb.log_presents = 1'b1;
    stim.write_seeds_random();
    stim.clear_tags();
    note("write plain buckets and chained buckets");
    for (int i = 0; i < 10; i++) begin
      tag = stim.add_tag(3'(stim.draw(0, 5)));
      plain.push_back(tag);
      stim.write_record(0, stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
    end
    for (int i = 0; i < 12; i++) begin
      tag = stim.add_tag(3'(stim.draw(0, 5)));
      chained.push_back(tag);
      target = stim.take_bucket();
      chain_way = stim.draw(0, WAYS - 1);
      record = stim.always_record(tag, stim.new_rule());
      if (chain_way == 0) record = set_chain(record, 1'b1, target);
      stim.write_record(0, stim.tag_bucket[tag], record);
      if (chain_way != 0) begin
        // another tag's record carries the pointer
        record = stim.always_record(tag, stim.new_rule());
        record[16:1] = ~record[16:1];
        stim.write_record(chain_way, stim.tag_bucket[tag], set_chain(record, 1'b1, target));
      end
      if (i % 2 == 0) stim.write_record(stim.draw(0, WAYS - 1), target, stim.always_record(tag, stim.new_rule()));
    end
    lone = plain;
    foreach (chained[i]) lone.push_back(chained[i]);

    // lowest chaining way wins
    lowest = stim.add_tag(3'(stim.draw(0, 5)));
    target = stim.take_bucket();
    other = stim.take_bucket();
    stim.write_record(0, stim.tag_bucket[lowest], stim.always_record(lowest, stim.new_rule()));
    record = stim.always_record(lowest, stim.new_rule());
    record[16:1] = ~record[16:1];
    stim.write_record(1, stim.tag_bucket[lowest], set_chain(record, 1'b1, target));
    stim.write_record(3, stim.tag_bucket[lowest], set_chain(stim.always_record(lowest, stim.new_rule()), 1'b1, other));
    stim.write_record(0, target, stim.always_record(lowest, stim.new_rule()));
    stim.write_record(0, other, stim.always_record(lowest, stim.new_rule()));
    lone.push_back(lowest);

    // a bucket with no record of the hit's tag chains to one where four fire
    chain_only = stim.add_tag(3'(stim.draw(0, 5)));
    target = stim.take_bucket();
    record = stim.always_record(chain_only, stim.new_rule());
    record[16:1] = ~record[16:1];
    stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[chain_only], set_chain(record, 1'b1, target));
    for (int w = 0; w < WAYS; w++) stim.write_record(w, target, stim.always_record(chain_only, stim.new_rule()));

    // a chain bit in an invalid record is ignored
    tag = stim.add_tag(3'(stim.draw(0, 5)));
    target = stim.take_bucket();
    stim.write_record(0, stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
    record = set_chain(stim.always_record(tag, stim.new_rule()), 1'b1, target);
    record[0] = 1'b0;
    stim.write_record(2, stim.tag_bucket[tag], record);
    stim.write_record(0, target, stim.always_record(tag, stim.new_rule()));
    lone.push_back(tag);

    // a chained bucket's own pointer is ignored
    tag = stim.add_tag(3'(stim.draw(0, 5)));
    target = stim.take_bucket();
    other = stim.take_bucket();
    stim.write_record(0, stim.tag_bucket[tag], set_chain(stim.always_record(tag, stim.new_rule()), 1'b1, target));
    stim.write_record(1, target, set_chain(stim.always_record(tag, stim.new_rule()), 1'b1, other));
    stim.write_record(0, other, stim.always_record(tag, stim.new_rule()));
    lone.push_back(tag);

    // a bucket chained to itself is judged twice
    tag = stim.add_tag(3'(stim.draw(0, 5)));
    stim.write_record(2, stim.tag_bucket[tag], set_chain(stim.always_record(tag, stim.new_rule()), 1'b1, stim.tag_bucket[tag]));
    lone.push_back(tag);

    // every record of a bucket and of its chained bucket fires
    full = stim.add_tag(3'(stim.draw(0, 5)));
    target = stim.take_bucket();
    for (int w = 0; w < WAYS; w++) begin
      stim.need_clear();
      stim.need_tag(0, full);
      stim.need_tag(1, full);
      record = stim.record_of(full, stim.new_rule(), (w == 0) ? 0 : stim.draw(1, 2));
      if (w == 0) record = set_chain(record, 1'b1, target);
      stim.write_record(w, stim.tag_bucket[full], record);
      stim.need_clear();
      stim.need_tag(0, full);
      stim.write_record(w, target, stim.record_of(full, stim.new_rule(), w % 2));
    end
    wait_quiet();

    note("lone hits: first word presented at edge 6, every word transferred by edge 10");
    foreach (lone[i]) begin
      source = stim.next_id();
      stim.send(stim.tag_hit(lone[i], stim.draw(0, SLOTS - 1)));
      wait_quiet();
      sb.check_lone_hit(source, $sformatf("lone hit of tag %0d", lone[i]));
    end
    for (int i = 0; i < 6; i++) begin
      source = stim.next_id();
      stim.send(stim.tag_hit(full, stim.draw(0, SLOTS - 1), i == 3));
      wait_quiet();
      if (sb.expected_words[source] != 4) fail($sformatf("full bucket pair gave %0d words, not 4", sb.expected_words[source]));
      sb.check_lone_hit(source, "bucket and chained bucket all firing");
    end

    note("lone hits whose own bucket fires nothing: first word presented at edge 7");
    for (int i = 0; i < 4; i++) begin
      source = stim.next_id();
      stim.send(stim.tag_hit(chain_only, stim.draw(0, SLOTS - 1), i == 2));
      wait_quiet();
      if (sb.expected_words[source] != 2) fail($sformatf("chained bucket gave %0d words, not 2", sb.expected_words[source]));
      sb.check_lone_hit(source, "hit firing in its chained bucket only", FIRST_WORD_EDGE + 1);
    end

    note("bursts: each chained bucket costs exactly one cycle");
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      sb.present_log.delete();
      for (int i = 0; i < 60; i++) begin
        ids.push_back(stim.next_id());
        stim.send(stim.tag_hit(lone[stim.draw(0, lone.size() - 1)], 4 * stim.draw(0, 255) + i % 4));
      end
      wait_quiet();
      sb.first_fired(own_first);
      base = sb.accept_edge[ids[0]];
      chains_before = 0;
      foreach (ids[i]) begin
        expected_edge = base + FIRST_WORD_EDGE + i + chains_before;
        if (!own_first.exists(ids[i])) begin
          fail($sformatf("burst hit %0d gave no word", i));
        end else if (own_first[ids[i]] != expected_edge) begin
          fail($sformatf("burst hit %0d (%0d chained before it) presented at cycle %0d, expected %0d",
                         i, chains_before, own_first[ids[i]] - base, expected_edge - base));
        end
        if (sb.source_chained[ids[i]]) chains_before++;
      end
      note($sformatf("burst %0d: 60 hits with %0d chained buckets, last word at cycle %0d", round, chains_before,
                     sb.last_present[ids[59]] - base));
    end

    note("record writes right ahead of hits into the chained bucket");
    for (int i = 0; i < 4; i++) begin
      tag = chained[2 * i];
      target = chain_target(tag);
      stim.send(stim.tag_hit(tag, 100 + i));
      stim.write_record(3, target, stim.always_record(tag, stim.new_rule()));
      stim.send(stim.tag_hit(tag, 100 + i));
      stim.write_record(0, stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
      stim.send(stim.tag_hit(tag, 100 + i));
    end
    wait_quiet();
    sb.log_presents = 1'b0;

    chain_transfer();
  endtask

  //--------------------------------------------------------------------------------------------
  // Configuration packets and errors
  // Write a tag whose own bucket and chained bucket fire in every way, four words a hit,
  // and a tag of one firing record without a chained bucket
  task automatic write_cut_tags(output int four, output int one);
    bit [7:0] target;
    four = stim.add_tag(3'(stim.draw(0, FIELDS - 1)));
    target = stim.take_bucket();
    for (int w = 0; w < WAYS; w++) begin
      stim.write_record(w, stim.tag_bucket[four], set_chain(stim.always_record(four, stim.new_rule()), w == 0, target));
      stim.write_record(w, target, stim.always_record(four, stim.new_rule()));
    end
    one = stim.add_tag(3'(stim.draw(0, FIELDS - 1)));
    for (int w = 0; w < WAYS; w++) begin
      stim.write_record(w, stim.tag_bucket[one], (w == 0) ? stim.always_record(one, stim.new_rule()) : '0);
    end
    wait_quiet();
  endtask

  task automatic test_config();
    int tag;
    int source;
    int row;
    int function_index;
    int last_row;
    bit [7:0] old_value;
    bit [7:0] new_value;
    bit [7:0] new_bucket;
    bit [127:0] record;
    dre_model trial;
    int behind_first;
    longint queued_first;
    int four;
    int one;
    int spare;
    int index;
    longint present;
    longint transfer;
    string label;
    int idle_cycles [3] = '{0, 1, 3};
    int idle;
    int header_source;
    int delay;
    bit [63:0] group [$];
    int produced [$];
    bit chained [$];
    int predicted [$];
    int observed;
    int chains_before;
    dre_admission admission;
    int accepted_before;
    int checked_before;
    int due;
    int delivered;
    longint start;
    longint fall_cycle;
    longint reset_edge;

    sb.log_presents = 1'b1;
    setup_probe(12);

    note("record writes between hits of their bucket");
    for (int i = 0; i < 6; i++) begin
      tag = stim.any_tag();
      stim.send(stim.tag_hit(tag, 40 + i));
      stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
      stim.send(stim.tag_hit(tag, 40 + i));
      stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
      stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
      stim.send(stim.tag_hit(tag, 40 + i));
    end
    wait_quiet();

    note("bucket seed write between two hits");
    trial = new();
    for (int i = 0; i < 4; i++) begin
      tag = stim.any_tag();
      row = stim.draw(0, 15);
      while (!stim.tag_id[tag][row]) row = (row + 1) % 16;
      old_value = stim.plan.bucket_seed[row];
      trial.copy_from(stim.plan);
      new_bucket = stim.tag_bucket[tag];
      while (stim.bucket_taken[new_bucket]) begin
        new_value = 8'(stim.random.next());
        trial.bucket_seed[row] = new_value;
        new_bucket = trial.bucket(stim.tag_field[tag], stim.tag_id[tag]);
      end
      stim.write_record(1, new_bucket, stim.always_record(tag, stim.new_rule()));
      stim.send(stim.tag_hit(tag, 60 + i));
      stim.send(seed_word(2'd3, 5'(row), new_value));
      stim.send(stim.tag_hit(tag, 60 + i));
      stim.send(seed_word(2'd3, 5'(row), old_value));
      stim.send(stim.tag_hit(tag, 60 + i));
      wait_quiet();
      stim.write_record(1, new_bucket, '0);
    end

    note("position seed write between hits of fresh flows");
    for (int i = 0; i < 4; i++) begin
      tag = stim.any_tag();
      function_index = stim.draw(0, 2);
      row = stim.draw(0, 15);
      while (!stim.tag_id[tag][row]) row = (row + 1) % 16;
      stim.need_clear();
      stim.need_tag(0, tag);
      stim.write_record(2, stim.tag_bucket[tag], stim.record_of(tag, stim.new_rule(), 1));
      old_value = stim.seed_value(function_index, row);
      stim.send(stim.tag_hit(tag, 80 + 2 * i, 1'b1));
      stim.send(seed_word(2'(function_index), 5'(row), old_value ^ 8'(stim.draw(1, 31))));
      stim.send(stim.tag_hit(tag, 81 + 2 * i, 1'b1));
      stim.send(seed_word(2'(function_index), 5'(row), old_value));
      stim.send(stim.tag_hit(tag, 81 + 2 * i));
      wait_quiet();
    end

    note("record writes cut short after each length, by every kind of word");
    for (int length = 1; length <= 2; length++) begin
      for (int follower = 0; follower < 7; follower++) begin
        tag = stim.any_tag();
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), stim.tag_bucket[tag], 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(tag, stim.new_rule())));
        case (follower)
          0: stim.send(stim.tag_hit(tag, 120 + follower));
          1: stim.send(hit_word(1'b1, 3'(stim.draw(6, 7)), 8'(stim.random.next()), 10'(120 + follower), stim.tag_id[tag]));
          2: stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
          3: stim.send(seed_word(2'd0, 5'd0, stim.seed_value(0, 0)));
          4: stim.send({WORD_HEADER, 4'd0, 58'(stim.random.word64())});
          5: stim.send(stim.reserved_word());
          default: stim.send(record_header(3'd0, stim.tag_bucket[tag]));
        endcase
        stim.send(stim.tag_hit(tag, 120 + follower));
        stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0)));
      end
    end
    stim.write_probe_records(0);
    wait_quiet();

    note("hits cutting a packet keep their own timing, and so do the hits right behind them");
    for (int length = 1; length <= 2; length++) begin
      for (idle = 0; idle <= 3; idle += 3) begin
        tag = stim.any_tag();
        stim.send(record_header(3'd1, stim.tag_bucket[tag]));
        if (length == 2) stim.send(record_data0(stim.always_record(tag, stim.new_rule())));
        source = stim.next_id();
        stim.send(stim.tag_hit(tag, 140 + length), idle);
        stim.send(stim.tag_hit(stim.any_tag(), 144 + length));
        wait_quiet();
        sb.check_cut(source, $sformatf("hit cutting a packet after %0d words, %0d idle cycles", length, idle),
                     FIRST_WORD_EDGE - 1, sb.expected_words[source] - 1, 1'b1);
        sb.check_lone_hit(source, $sformatf("hit cutting a packet after %0d words, %0d idle cycles", length, idle));
        if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
          fail($sformatf("hit behind one cutting a packet after %0d words, %0d idle cycles: transferred %0d edges after it, not 1",
                         length, idle, sb.accept_edge[source + 1] - sb.accept_edge[source]));
        end

        // Queue the second hit's words behind the last word of the cutting hit
        behind_first = FIRST_WORD_EDGE;
        if (sb.last_present.exists(source)) begin
          queued_first = sb.last_present[source] + 1 - sb.accept_edge[source + 1];
          if (queued_first > behind_first) behind_first = int'(queued_first);
        end
        sb.check_lone_hit(source + 1, $sformatf("hit behind one cutting a packet after %0d words, %0d idle cycles (%0d from the cutting hit)",
                                                length, idle, sb.expected_words[source]), behind_first);
      end
    end
    source = stim.next_id();
    stim.send(stim.probe_hit(143));
    wait_quiet();
    sb.check_lone_hit(source, "reference hit");

    note("error causes 1, 2, 3 and 6");
    for (int i = 0; i < 4; i++) stim.send(stim.reserved_word(), stim.draw(0, 1));
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode != OP_RECORD && opcode != OP_SEED) stim.send({WORD_HEADER, 4'(opcode), 58'(stim.random.word64())});
    end
    for (int field = 6; field < 8; field++) begin
      stim.send(hit_word(1'b1, 3'(field), 8'(stim.random.next()), 10'(40), 16'(stim.random.next()), 24'(stim.random.next())));
      stim.send(stim.probe_hit(40));
    end
    stim.send(stim.data_word());
    stim.write_record(0, stim.tag_bucket[0], stim.always_record(0, stim.new_rule()));
    stim.send(stim.data_word());
    stim.send(seed_word(2'd1, 5'd3, stim.seed_value(1, 3)));
    stim.send(stim.data_word());
    stim.send({WORD_HEADER, 4'd9, 58'(stim.random.word64())});
    stim.send(stim.data_word());
    stim.send(stim.data_word());
    wait_quiet();

    note("error cause 5: bad way, count, trigger field, required field and seed row");
    tag = stim.any_tag();
    for (int way = WAYS; way < 8; way++) stim.write_record(way, stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
    for (int count = 5; count < 8; count++) begin
      record = stim.always_record(tag, stim.new_rule());
      record[34:32] = 3'(count);
      stim.write_record(0, stim.tag_bucket[tag], record);
    end
    for (int field = 6; field < 8; field++) begin
      record = stim.always_record(tag, stim.new_rule());
      record[19:17] = 3'(field);
      stim.write_record(1, stim.tag_bucket[tag], record);
    end
    for (int k = 0; k < 4; k++) begin
      for (int count = 0; count <= 4; count++) begin
        stim.need_clear();
        for (int j = 0; j < 4; j++) stim.need_tag(j, tag);
        stim.need_field[k] = 3'(stim.draw(6, 7));
        stim.write_record(2, stim.tag_bucket[tag], stim.record_of(tag, stim.new_rule(), count));
      end
    end
    for (int f = 0; f < 4; f++) begin
      last_row = (f == 3) ? 18 : 15;
      for (int r = last_row - 1; r < 32; r += stim.draw(1, 4)) begin
        stim.send(seed_word(2'(f), 5'(r), stim.seed_value(f, r), 43'(stim.random.word64())));
      end
    end
    for (int i = 0; i < 8; i++) stim.send(stim.tag_hit(tag, 150 + i % 3));
    wait_quiet();

    note("random configuration churn with hits");
    stim.slot_pool.delete();
    for (int i = 0; i < 400; i++) stim.send_random_item();
    wait_quiet();

    write_cut_tags(four, one);
    spare = stim.take_bucket();

    note("hit in the cycle after a seed write, on an idle block");
    for (int i = 0; i < 4; i++) begin
      function_index = stim.draw(0, 3);
      row = stim.draw(0, (function_index == 3) ? 18 : 15);
      source = stim.next_id();
      stim.send(seed_word(2'(function_index), 5'(row), stim.seed_value(function_index, row), 43'(stim.random.word64())));
      stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
      wait_quiet();
      if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
        fail($sformatf("seed write %0d: the hit behind it transferred %0d edges after it, not 1", i,
                       sb.accept_edge[source + 1] - sb.accept_edge[source]));
      end

      // Check the answer's edges, then the hit's from its own transfer
      index = 0;
      foreach (sb.present_log[j]) begin
        if (sb.present_log[j].source != source) continue;
        present = sb.present_log[j].edge_number - sb.accept_edge[source];
        transfer = sb.present_log[j].transfer_edge - sb.accept_edge[source];
        if (sb.present_log[j].word[63:62] != EVENT_ACK) fail($sformatf("seed write %0d answered with %s", i,
                                                                       event_text(sb.present_log[j].word)));
        if (present != FIRST_WORD_EDGE || transfer != FIRST_WORD_EDGE + 1) begin
          fail($sformatf("seed write %0d: answer presented at edge %0d and transferred at %0d, expected %0d and %0d", i,
                         present, transfer, FIRST_WORD_EDGE, FIRST_WORD_EDGE + 1));
        end
        index++;
      end
      if (index != 1) fail($sformatf("seed write %0d: %0d answers seen, not 1", i, index));
      sb.check_lone_hit(source + 1, $sformatf("hit behind seed write %0d", i));
      if (sb.expected_words[source + 1] != 4) fail($sformatf("hit behind seed write %0d: model gave %0d words, not 4", i,
                                                            sb.expected_words[source + 1]));
    end

    // The cause 4 event rides the empty slot ahead of the hit, so the hit's four words
    // transfer at edges 7 to 10 as for any other hit
    note("hit of four words cutting a packet, back to back and after idle cycles");
    for (int length = 1; length <= 2; length++) begin
      foreach (idle_cycles[k]) begin
        idle = idle_cycles[k];
        label = $sformatf("four-word hit cutting a packet after %0d words, %0d idle cycles", length, idle);
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
        source = stim.next_id();
        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1), idle);
        wait_quiet();
        if (sb.expected_words[source] != 5) fail($sformatf("%s: model gave %0d words, not 5", label, sb.expected_words[source]));
        sb.check_cut(source, label, FIRST_WORD_EDGE - 1, 4, 1'b1);
        if (sb.last_transfer.exists(source)) begin
          note($sformatf("%s: last word transferred at edge %0d", label, sb.last_transfer[source] - sb.accept_edge[source]));
        end
      end
    end

    // The hit right behind a cutting hit is taken at the edge at which the cutting hit
    // leaves HASH, so it keeps the timing of a hit on an idle block
    note("hit of four words right behind a hit cutting a packet, on an idle block");
    for (int length = 1; length <= 2; length++) begin
      foreach (idle_cycles[k]) begin
        idle = idle_cycles[k];
        label = $sformatf("four-word hit behind a hit cutting a packet after %0d words, %0d idle cycles", length, idle);
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
        source = stim.next_id();
        stim.send(stim.tag_hit(one, stim.draw(0, SLOTS - 1)), idle);
        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
        wait_quiet();
        if (sb.expected_words[source] != 2 || sb.expected_words[source + 1] != 4) begin
          fail($sformatf("%s: model gave %0d and %0d words, not 2 and 4", label, sb.expected_words[source],
                         sb.expected_words[source + 1]));
        end
        if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
          fail($sformatf("%s: transferred %0d edges after the cutting hit, not 1", label,
                         sb.accept_edge[source + 1] - sb.accept_edge[source]));
        end
        sb.check_cut(source, $sformatf("one-word hit cutting a packet after %0d words, %0d idle cycles", length, idle),
                     FIRST_WORD_EDGE - 1, 1, 1'b1);
        sb.check_lone_hit(source + 1, label);
        if (sb.last_transfer.exists(source + 1)) begin
          note($sformatf("%s: last word transferred at edge %0d", label,
                         sb.last_transfer[source + 1] - sb.accept_edge[source + 1]));
        end
      end
    end

    // Any other cutting word stays in HASH for its second decode, so the hit right
    // behind it waits one cycle in the input buffer
    note("hit right behind a seed write, an unknown header or a word of type 3 cutting a packet");
    for (int length = 1; length <= 2; length++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: label = "seed write";
          1: label = "unknown header";
          default: label = "word of type 3";
        endcase
        label = $sformatf("%s cutting a packet after %0d words", label, length);
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
        source = stim.next_id();
        case (kind)
          0: stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
          1: stim.send({WORD_HEADER, 4'd0, 58'(stim.random.word64())});
          default: stim.send(stim.reserved_word());
        endcase
        stim.send(stim.tag_hit(one, stim.draw(0, SLOTS - 1)));
        wait_quiet();
        if (sb.accept_edge[source + 1] != sb.accept_edge[source] + 1) begin
          fail($sformatf("hit behind a %s: transferred %0d edges after it, not 1", label,
                         sb.accept_edge[source + 1] - sb.accept_edge[source]));
        end
        sb.check_cut(source, label, FIRST_WORD_EDGE, 1, 1'b0);
        sb.check_lone_hit(source + 1, $sformatf("hit behind a %s", label), FIRST_WORD_EDGE + 1);
      end
    end

    note("hit of field code 6 or 7 cutting a packet");
    for (int length = 1; length <= 2; length++) begin
      for (idle = 0; idle <= 2; idle += 2) begin
        label = $sformatf("hit of cause 3 cutting a packet after %0d words, %0d idle cycles", length, idle);
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
        source = stim.next_id();
        stim.send(hit_word(stim.chance(50), 3'(stim.draw(6, 7)), 8'(stim.random.next()), 10'(stim.draw(0, SLOTS - 1)),
                           stim.tag_id[four], 24'(stim.random.next())), idle);
        wait_quiet();
        if (sb.expected_words[source] != 2) fail($sformatf("%s: model gave %0d words, not 2", label, sb.expected_words[source]));
        sb.check_cut(source, label, FIRST_WORD_EDGE - 1, 1, 1'b1);
      end
    end

    // The header is decoded a second time, so a hit right behind it waits one cycle
    note("record header cutting a packet, then a hit of four words cutting the new packet");
    for (int length = 1; length <= 2; length++) begin
      for (int second = 1; second <= 2; second++) begin
        foreach (idle_cycles[k]) begin
          idle = idle_cycles[k];
          label = $sformatf("header cutting a packet after %0d words", length);
          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
          if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
          header_source = stim.next_id();
          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
          if (second == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
          source = stim.next_id();
          stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1), idle);
          wait_quiet();
          sb.check_cut(header_source, label, FIRST_WORD_EDGE, 0, 1'b0);
          delay = (idle == 0) ? 1 : 0;
          sb.check_cut(source, $sformatf("%s, four-word hit cutting the new packet after %0d words, %0d idle cycles", label,
                                         second, idle), FIRST_WORD_EDGE - 1, 4, 1'b1, delay);
        end
      end
    end

    note("headers and reserved words cutting a packet keep the second decode");
    for (int length = 1; length <= 2; length++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (idle = 0; idle <= 2; idle += 2) begin
          case (kind)
            0: label = "record header";
            1: label = "seed write";
            2: label = "unknown header";
            default: label = "reserved word";
          endcase
          label = $sformatf("%s cutting a packet after %0d words, %0d idle cycles", label, length, idle);
          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
          if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
          source = stim.next_id();
          case (kind)
            0: stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(spare), 47'(stim.random.word64())), idle);
            1: stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())), idle);
            2: stim.send({WORD_HEADER, 4'd0, 58'(stim.random.word64())}, idle);
            default: stim.send(stim.reserved_word(), idle);
          endcase
          wait_quiet();
          sb.check_cut(source, label, FIRST_WORD_EDGE, (kind == 0) ? 0 : 1, 1'b0);

          // Close the record write into the spare bucket, which no hit reads
          if (kind == 0) begin
            stim.send(record_data0('0));
            stim.send(record_data1('0));
            wait_quiet();
          end
        end
      end
    end

    // Seed writes fill the queue with evt_ready low, then a packet is cut by a hit of one
    // word or of four, with seed writes right behind, or by a hit of one word or of four
    // with a hit of four right behind. The admission model gives the edge of every
    // transfer while evt_ready stays low. Once it rises, every word must arrive in stream
    // order. Two hits of four words behind a count of 24 would need 33 queue words.
    note("hits cutting a packet at a nearly full event queue with evt_ready low");
    admission = new();
    for (int kind = 0; kind < 4; kind++) begin
      for (int length = 1; length <= 2; length++) begin
        for (int fill = 20; fill <= 27; fill++) begin
          case (kind)
            0: label = "one-word hit";
            1: label = "four-word hit";
            2: label = "one-word hit with a four-word hit behind it";
            default: label = "four-word hit with a four-word hit behind it";
          endcase
          label = $sformatf("%s cutting a packet after %0d words at fill %0d", label, length, fill);
          ready_mode = 1;
          step(2);
          accepted_before = sb.accepted_count;
          checked_before = int'(sb.words_checked);
          for (int i = 0; i < fill; i++) stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
          start = cycle;
          while ((stim.offers.size() > 0 || offer_busy) && cycle - start < 200) step();
          step(20);

          // Queue the group, with each word's event count from the model
          group.delete();
          group.push_back(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
          if (length == 2) group.push_back(record_data0(stim.always_record(four, stim.new_rule())));
          group.push_back(stim.tag_hit((kind % 2 == 1) ? four : one, stim.draw(0, SLOTS - 1)));
          if (kind >= 2) group.push_back(stim.tag_hit(four, stim.draw(0, SLOTS - 1)));
          for (int i = 0; i < 6; i++) group.push_back(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
          trial.copy_from(stim.plan);
          produced.delete();
          chained.delete();
          foreach (group[i]) begin
            chains_before = trial.chains;
            trial.apply(group[i]);
            produced.push_back(trial.produced.size());
            chained.push_back(trial.chains != chains_before);
            trial.produced.delete();
            trial.produced_chained.delete();
          end
          if (produced[length] != ((kind % 2 == 1) ? 5 : 2)) begin
            fail($sformatf("%s: model gave %0d words for the hit and its cause 4 event", label, produced[length]));
          end
          source = stim.next_id();
          foreach (group[i]) stim.send(group[i]);
          step(60);

          // Compare the transfer edges, counted from the header's
          admission.predict(group, produced, chained, fill - 2, 50, predicted);
          if (admission.peak > QUEUE_WORDS) begin
            fail($sformatf("%s: the admission rule let the reservation count reach %0d, over the queue's %0d words", label,
                           admission.peak, QUEUE_WORDS));
          end

          // Check the input buffer and every transfer edge
          if (hit_ready !== (admission.buffer.size() < 2)) begin
            fail($sformatf("%s: hit_ready %b with %0d words in the input buffer", label, hit_ready, admission.buffer.size()));
          end
          foreach (group[i]) begin
            observed = -1;
            if (source + i < sb.accepted_count) observed = int'(sb.accept_edge[source + i] - sb.accept_edge[source]);
            if (observed >= 50) observed = -1;
            if (observed != predicted[i]) begin
              fail($sformatf("%s: word %0d of the group transferred at edge %0d, the admission rule gives %0d", label, i,
                             observed, predicted[i]));
            end
          end
          ready_mode = 0;
          wait_quiet(1000);

          // Count the words against the model's answer to every word taken
          due = 0;
          for (int s = accepted_before; s < sb.accepted_count; s++) due += sb.expected_words[s];
          delivered = int'(sb.words_checked) - checked_before;
          if (delivered != due) fail($sformatf("%s: %0d event words delivered, %0d due", label, delivered, due));
          if (fill == 22 || fill == 26) begin
            note($sformatf("%s: %0d words delivered, group transfers at edges %0d to %0d, count up to %0d", label, delivered,
                           predicted[0], predicted[group.size() - 1], admission.peak));
          end
        end
      end
    end

    // rst_n falls so that the core reset edge comes one to three edges after the edge at
    // which the cutting hit transfers, that is, at the end of the cycle in which the hit
    // is decoded or later. Every word taken and every event owed is lost.
    note("core reset at the cut of a packet by a hit of four words");
    for (int length = 1; length <= 2; length++) begin
      for (int after = 0; after <= 2; after++) begin
        label = $sformatf("core reset at edge %0d of a hit cutting a packet after %0d words", after + 1, length);
        ready_mode = 0;
        header_source = stim.next_id();
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
        source = stim.next_id();
        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
        stim.send(stim.tag_hit(one, stim.draw(0, SLOTS - 1)));

        // Find the edge before the header's transfer
        start = cycle;
        step();
        while (!(offer_busy && sb.accepted_count == header_source) && cycle - start < 100) step();
        if (length + after > 1) step(length + after - 1);
        #(0.3 * period_ns - 0.001);
        fall_cycle = cycle;
        hold_core_reset(RESET_MIN_CYCLES);
        reset_edge = fall_cycle + RESET_CATCH_EDGE + 2;
        if (source >= sb.accepted_count || sb.accept_edge[source] != reset_edge - 1 - after) begin
          fail($sformatf("%s: the hit did not transfer at edge %0d before the core reset edge %0d", label, after + 1,
                         reset_edge));
        end
        wait_ready();
        if (sb.first_present.exists(source)) fail($sformatf("%s: an event of the cut was delivered", label));
        check_fresh(label);

        // Build the tables again and cut a packet as usual
        stim.write_seeds_random();
        write_cut_tags(four, one);
        stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
        if (length == 2) stim.send(record_data0(stim.always_record(four, stim.new_rule())));
        source = stim.next_id();
        stim.send(stim.tag_hit(four, stim.draw(0, SLOTS - 1), 1'b1));
        wait_quiet();
        sb.check_cut(source, $sformatf("four-word hit cutting a packet after %0d words, after a reset", length),
                     FIRST_WORD_EDGE - 1, 4, 1'b1);
      end
    end
    sb.log_presents = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------
  // Back-pressure on the event stream
  task automatic test_backpressure();
    int low_cycles [4] = '{300, 600, 200, 900};
    int accepted_before;

    setup_probe();
    for (int round = 0; round < 4; round++) begin
      note($sformatf("evt_ready low for %0d cycles while words keep arriving", low_cycles[round]));
      ready_mode = 1;
      accepted_before = sb.accepted_count;
      stim.slot_pool.delete();
      if (round == 1) begin
        for (int i = 0; i < 80; i++) stim.send(stim.probe_hit(stim.draw(0, SLOTS - 1)));
        for (int i = 0; i < 60; i++) stim.send(seed_word(2'd2, 5'(i % 16), stim.seed_value(2, i % 16)));
        for (int i = 0; i < 20; i++) stim.write_probe_records(stim.any_tag());
        for (int i = 0; i < 40; i++) stim.send(stim.reserved_word());
      end
      for (int i = 0; i < 600; i++) stim.send_random_item(10);
      step(low_cycles[round]);
      note($sformatf("%0d words accepted and %0d event words owed while evt_ready was low; release",
                     sb.accepted_count - accepted_before, sb.expected.size()));
      // eighty firing hits owe more words than any queue holds, so back-pressure must reach hit_ready
      if (round == 1 && hit_ready) fail("hit_ready still high after 600 cycles of back-pressure");
      wait_quiet(40000);
    end

    note("random evt_ready with mid-cycle flips of evt_ready and hit_valid");
    probe_combinational = 1'b1;
    for (int round = 0; round < 3; round++) begin
      ready_mode = 2;
      ready_percent = (round == 0) ? 30 : (round == 1) ? 60 : 85;
      for (int i = 0; i < 500; i++) stim.send_random_item(20);
      while (stim.offers.size() > 0) step(50);
      wait_quiet(20000);
    end
    probe_combinational = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------
  // Core reset
  // Hold rst_n low for the given length. Traffic goes on up to the last edge that
  // still takes transfers, and then a reserved word is queued, so that it waits
  // through the reset and transfers in the first cycle that hit_ready is high.
  task automatic hold_core_reset(int length_cycles);
    realtime fall;
    fall = $realtime;
    rst_n = 1'b0;
    step();
    while (reset_edges < RESET_GATE_EDGES) step();
    flush_offers();
    stim.send(stim.reserved_word());
    #(fall + length_cycles * period_ns - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic reset_at(real phase, int length_cycles);
    #(phase * period_ns - 0.001);
    hold_core_reset(length_cycles);
  endtask

  task automatic test_reset();
    real phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    int old_slots [$];
    bit hit_case;
    longint start;

    setup_probe();
    for (int i = 0; i < 16; i++) old_slots.push_back(64 * i + stim.draw(0, 63));
    foreach (old_slots[i]) stim.send(stim.probe_hit(old_slots[i], 100));
    probe_slots(old_slots, 2);

    for (int round = 0; round < 10; round++) begin
      hit_case = (round % 2 == 0);
      note($sformatf("rst_n at phase %0.1f of a cycle in which %s", phases[round / 2],
                     hit_case ? "a hit transfers" : "an event word transfers"));
      ready_mode = 2;
      ready_percent = 70;
      stim.slot_pool = old_slots;
      for (int i = 0; i < 300; i++) stim.send(stim.probe_hit(stim.pool_slot(), 10), stim.draw(0, 1));
      start = cycle;
      step();
      while (!(hit_case ? (hit_valid && hit_ready) : (evt_valid && evt_ready)) && cycle - start < 2000) step();
      if (cycle - start >= 2000) fail("no transfer to place the reset in");
      reset_at(phases[round / 2], RESET_MIN_CYCLES);
      wait_ready();
      ready_mode = 0;
      check_fresh("after reset");
      setup_probe();
      probe_slots(old_slots, 1);
      foreach (old_slots[i]) stim.send(stim.probe_hit(old_slots[i], 30));
      wait_quiet();
    end

    note("rst_n from a random state after random traffic");
    for (int round = 0; round < 2; round++) begin
      stim.slot_pool.delete();
      ready_mode = 2;
      ready_percent = 60;
      for (int i = 0; i < 1500; i++) stim.send_random_item();
      step(stim.draw(300, 900));
      reset_at(real'(stim.draw(5, 95)) / 100.0, RESET_MIN_CYCLES + round * 40);
      wait_ready();
      ready_mode = 0;
      check_fresh("after reset from a random state");
      setup_probe();
      probe_slots(old_slots, 1);
    end

    last_merge_cleared("core reset", 1'b0);
    reset_phase();
  endtask

  //--------------------------------------------------------------------------------------------
  // Test access port and its reset

  // Passing memory BIST run with tck running
  task automatic bist_run_passing(string label);
    longint start;
    tap_ir(IR_MBIST_RUN);
    start = tap_mark_cycle;
    bist_expected = 1'b1;
    step(40);
    bist_clear();
    hold_window_open();
    for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());
    wait_quiet(8000);
    check_hold(label, 1'b1, start);
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_PASS, label);
    bist_expected = 1'b0;
  endtask

  // Load MBIST_RUN and pulse trst_n for one tck cycle, fall_ns from the edge that leaves
  // Update-IR (negative for a fall ahead of it). tck is parked in Update-IR and started
  // again 10 ps after a clk edge, so that a fall up to 0.899 ns after the edge comes
  // before the next clk edge whatever the phase of the two clocks.
  localparam real EFFECT_AFTER_CLK_NS = 0.010;

  task automatic tap_reset_near_start(real fall_ns, bit run_expected);
    string label;
    bit [63:0] value;
    bit [15:0] expected_status;
    string outcome;
    longint mark;
    realtime effect_time;
    int edges;
    bit ran;

    edges = (fall_ns < 0.0) ? 0 : int'($floor((fall_ns + EFFECT_AFTER_CLK_NS) / period_ns));
    if (fall_ns < 0.0) label = $sformatf("trst_n %0.3f ns before MBIST_RUN takes effect", -fall_ns);
    else label = $sformatf("trst_n %0.3f ns after MBIST_RUN takes effect, %0d clk edges between", fall_ns, edges);
    fork
      tap_ir(IR_MBIST_RUN);
    join_none
    @(tap_marked);
    mark = tap_mark_cycle;
    tck_stop();

    // Place the edge that leaves Update-IR eight clk cycles on, which leaves room for a fall ahead of it
    @(posedge clk);
    effect_time = $realtime + 8 * period_ns + EFFECT_AFTER_CLK_NS;
    fork
      begin
        #(effect_time - $realtime);
        tck_start();
      end
      begin
        #(effect_time + fall_ns - $realtime);
        trst_n = 1'b0;
        #(TCK_PERIOD_NS);
        wait (!tap_active && tap_steps.size() == 0);
        tms = 1'b1;
        trst_n = 1'b1;
      end
    join
    bist_expected = run_expected;
    step(40);
    hold_window_open();
    for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());

    // Read the status while the run goes on: zero in a run, else the held result
    check_idcode(label);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, '0, value);
    expected_status = run_expected ? 16'h0000 : STATUS_PASS;
    if (value[15:0] !== expected_status) begin
      fail($sformatf("%s: MBIST_STATUS %h during the run, expected %h", label, value[15:0], expected_status));
    end
    wait_quiet(8000);
    ran = longest_low > 1000;
    if (run_expected && !ran) fail($sformatf("%s: admission held %0d cycles, expected a whole run", label, longest_low));
    else check_hold(label, run_expected, mark);
    outcome = ran ? "the run took place" : "no run";
    note($sformatf("%s: %s", label, outcome));

    // Keep the model in step with what the block did, so that one miss does not flood the log
    if (ran) bist_clear();
    check_status(STATUS_PASS, $sformatf("%s, at the end", label));
    bist_expected = 1'b0;
    for (int t = 0; t < stim.tag_field.size(); t++) stim.write_probe_records(t);
    for (int k = 0; k < 40; k++) stim.send(stim.probe_hit(stim.draw(0, SLOTS - 1), 5));
    wait_quiet();
  endtask

  task automatic test_tap();
    bit [63:0] value;
    bit [63:0] pattern;
    bit [3:0] code;
    bit [3:0] others [6] = '{4'b0000, 4'b0110, 4'b1010, 4'b1100, 4'b1110, 4'b1111};
    int offsets [13] = '{0, 1, 10, 11, 12, 13, 14, 21, 22, 23, 24, 25, 27};
    real before_effect [2] = '{5.0, 0.005};
    real first_cycle [6] = '{0.005, 0.1, 0.3, 0.5, 0.7, 0.89};
    real gap;

    note("IDCODE from Test-Logic-Reset, BYPASS and unused codes");
    check_idcode("after trst_n");
    foreach (others[i]) begin
      code = others[i];
      tap_ir(code);
      pattern = stim.random.word64();
      tap_dr(24, pattern, value);
      if (value[23:0] !== {pattern[22:0], 1'b0}) fail($sformatf("bypass of code %b shifted %h", code, value[23:0]));
    end
    tap_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");
    tap_ir(IR_BYPASS);
    repeat (5) tap_push(1'b1);
    tap_wait();
    check_idcode("after five TMS ones");

    note("instruction and IDCODE scans through the pause states");
    tap_ir(IR_BYPASS);
    tap_idle();
    tap_sampled.delete();
    tap_push(1'b1);
    tap_push(1'b1);
    tap_push(1'b0);
    tap_push(1'b0);
    tap_push(1'b0, IR_IDCODE[0]);
    tap_push(1'b1, IR_IDCODE[1]);
    tap_push(1'b0);
    tap_push(1'b1);
    tap_push(1'b0);
    tap_push(1'b0, IR_IDCODE[2]);
    tap_push(1'b1, IR_IDCODE[3]);
    tap_push(1'b1);
    tap_push(1'b0);
    tap_wait();
    if ({tap_sampled[10], tap_sampled[9], tap_sampled[5], tap_sampled[4]} !== 4'b0001) fail("Capture-IR through Pause-IR");
    tap_sampled.delete();
    tap_push(1'b1);
    tap_push(1'b0);
    tap_push(1'b0);
    for (int i = 0; i < 16; i++) tap_push(i == 15);
    tap_push(1'b0);
    tap_push(1'b0);
    tap_push(1'b1);
    tap_push(1'b0);
    for (int i = 0; i < 16; i++) tap_push(i == 15);
    tap_push(1'b1);
    tap_push(1'b0);
    tap_wait();
    for (int i = 0; i < 16; i++) begin
      value[i] = tap_sampled[3 + i];
      value[16 + i] = tap_sampled[23 + i];
    end
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR read %h", value[31:0]));

    note("trst_n alone at one tck cycle, in mid-traffic");
    setup_probe();
    for (int round = 0; round < 3; round++) begin
      ready_mode = 2;
      ready_percent = 80;
      stim.slot_pool.delete();
      for (int i = 0; i < 400; i++) stim.send_random_item();
      tap_ir(IR_BYPASS);
      tap_push(1'b1);
      tap_push(1'b0);
      tap_push(1'b0);
      if (round >= 1) tap_push(1'b1);
      if (round == 2) tap_push(1'b0);
      tap_wait();
      pulse_reset(RESET_TAP, 3.1);
      check_idcode($sformatf("trst_n in %s", round == 0 ? "Shift-DR" : round == 1 ? "Exit1-DR" : "Pause-DR"));
      wait_quiet(20000);
    end

    note("rst_n and trst_n together in mid-traffic");
    for (int round = 0; round < 2; round++) begin
      ready_mode = 2;
      ready_percent = 80;
      for (int i = 0; i < 400; i++) stim.send_random_item();
      step(stim.draw(100, 300));
      flush_offers();
      pulse_reset(RESET_BOTH, 0.0, round == 0 ? RESET_MIN_CYCLES : RESET_MIN_CYCLES + 18);
      wait_ready();
      check_fresh("after both resets");
      check_idcode("after both resets");
      setup_probe();
    end

    note("memory BIST run with tck running, so that the held result is known");
    bist_run_passing("run before the trst_n cases");

    note("trst_n in Update-IR of MBIST_RUN: the instruction never takes effect, so no run");
    foreach (before_effect[i]) tap_reset_near_start(-before_effect[i], 1'b0);

    note("trst_n in the first clk cycle after MBIST_RUN takes effect: a whole run");
    gap = period_ns - EFFECT_AFTER_CLK_NS;
    foreach (first_cycle[i]) begin
      if (first_cycle[i] < gap) tap_reset_near_start(first_cycle[i], 1'b1);
    end
    tap_reset_near_start(gap + 0.005, 1'b1);

    note("trst_n in each later cycle of the start transfer: a whole run");
    foreach (offsets[i]) tap_reset_near_start(gap + (offsets[i] + 0.3) * period_ns, 1'b1);
  endtask

  //--------------------------------------------------------------------------------------------
  // Memory BIST start behind a lone hit
  // Twelve flow starts on one bank leave the write-back buffer busy. The ninth
  // takes an entry that drains late, because entries drain lowest first, and a hit
  // on its slot follows once the pipeline has emptied, so that its event carries
  // the new flow tag only if the drain waits for it. Sweeping its place around the
  // start puts it at the edge where admission stops. Reserved words keep coming,
  // so the input buffer is full when the run starts.
  task automatic bist_last_word();
    int tag;
    int slots [$];
    int slot;
    longint start;

    note("memory BIST start swept over a hit that follows twelve flow starts on one bank");
    for (int place = -2; place < 8; place++) begin
      stim.clear_tags();
      tag = stim.add_tag(3'd2);
      stim.write_record(stim.draw(0, WAYS - 1), stim.tag_bucket[tag], stim.always_record(tag, stim.new_rule()));
      slots.delete();
      while (slots.size() < 12) begin
        slot = 4 * stim.draw(0, 255) + (place + 4) % 4;
        if (!(slot inside {slots})) slots.push_back(slot);
      end
      tap_ir(IR_BYPASS);
      wait_quiet();

      // Queue the words so that the hit transfers place edges after the first clk
      // edge behind the tck edge that leaves Update-IR
      fork
        begin
          automatic int edges = 19 - place;
          automatic int hit_tag = tag;
          automatic int burst [$] = slots;
          automatic bit [63:0] word;
          @(tap_marked);
          #(TCK_PERIOD_NS - real'(edges) * period_ns);
          @(posedge clk);
          #0.001;
          foreach (burst[i]) begin
            word = stim.pair_hit(burst[i], stim.draw(0, 5), stim.draw(0, 31), stim.draw(0, 31), 8'(stim.random.next()));
            word[61] = 1'b1;
            stim.send(word);
          end
          stim.send(stim.tag_hit(hit_tag, burst[8]), 5);
          for (int k = 0; k < 40; k++) stim.send(stim.reserved_word());
        end
      join_none

      sb.keep_snapshots = 1'b1;
      hold_window_open();
      bist_expected = 1'b1;
      tap_ir(IR_MBIST_RUN);
      start = tap_mark_cycle;
      while (low_streak < 100 && cycle - start < 2000) step();
      sb.keep_snapshots = 1'b0;
      sb.replay_after_clear(2);
      resync_plan();
      wait_quiet(8000);
      if (longest_low < 2560) fail($sformatf("hit at edge %0d: admission held %0d cycles, too short for a run", place, longest_low));
      tap_ir(IR_MBIST_STATUS);
      check_status(STATUS_PASS, $sformatf("hit at edge %0d", place));
      bist_expected = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Memory BIST with tck parked
  // tck stops low in Run-Test/Idle after the edge that leaves Update-IR of MBIST_RUN and
  // runs again 3,300 clk cycles later, so the TAP sees done neither fall nor rise.
  // With resets_parked, trst_n and then rst_n are pulsed before tck runs again. No tck
  // edge reaches Test-Logic-Reset, so only trst_n itself can clear the start level, and
  // a level left high would start another run after the core reset.
  task automatic bist_run_parked(bit [15:0] expected_status, string label, bit resets_parked = 1'b0);
    bit [63:0] value;
    longint start;
    longint effect;
    string reset_label;
    bit ready_held;

    tap_ir(IR_MBIST_RUN);
    start = tap_mark_cycle;
    effect = cycle;
    tck_stop();
    bist_expected = 1'b1;
    step(40);
    bist_clear();
    hold_window_open();
    for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());
    wait_quiet(8000);
    check_hold(label, 1'b1, start);
    while (cycle - effect < 3300) step();

    // Reset the TAP, then the core, with MBIST_RUN current and tck still parked
    if (resets_parked) begin
      reset_label = {label, ", trst_n then rst_n with tck parked"};
      note($sformatf("%s: trst_n for %0.0f ns, then rst_n for %0d cycles", reset_label, TCK_PERIOD_NS,
                     RESET_MIN_CYCLES));
      bist_expected = 1'b0;
      pulse_reset(RESET_TAP, 0.0);
      pulse_reset(RESET_CORE, 0.0);

      // Hold until a restarted run would have ended
      // Step once first, so that the monitor has taken the release edge of this reset.
      step();
      ready_held = 1'b1;
      while (cycle - release_edge < 3300) begin
        if (hit_ready !== 1'b1 && cycle - release_edge > 270) begin
          fail($sformatf("%s: hit_ready %b %0d cycles after rst_n, expected 1 with no run", reset_label, hit_ready,
                         cycle - release_edge));
          ready_held = 1'b0;
          break;
        end
        step();
      end
      if (ready_held) begin
        note($sformatf("%s: hit_ready rose %0d cycles after rst_n and stayed high for %0d cycles", reset_label,
                       last_ready_rise, cycle - release_edge - last_ready_rise));
      end
    end

    // Read the result once tck runs again
    tck_start();
    note($sformatf("%s: tck parked for %0d cycles from the edge that leaves Update-IR", label, cycle - effect));
    if (resets_parked) check_idcode(reset_label);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, '0, value);
    if (value[15:0] !== expected_status) begin
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", label, value[15:0], expected_status));
    end else begin
      note($sformatf("%s: MBIST_STATUS %h", label, value[15:0]));
    end
    bist_expected = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------
  // Memory BIST, passing
  // The stuck bit of u_cand_w2 is armed from power-up until +sram_fault_until_ns, for the
  // first run only.
  task automatic test_mbist();
    int offsets [13] = '{0, 1, 10, 11, 12, 13, 14, 21, 22, 23, 24, 25, 27};
    longint start;

    if (fault_name == "" || fault_until_ns == 0) fail("this run needs +sram_fault and +sram_fault_until_ns");

    // tck has been idle since power-up, with trst_n asserted
    note("tck idle from power-up: no memory BIST run starts after the sweep");
    while (cycle - release_edge < 3300) begin
      if (!hit_ready) begin
        fail($sformatf("hit_ready fell %0d cycles after rst_n with tck idle since power-up", cycle - release_edge));
        break;
      end
      step();
    end
    tck_start();

    note("first run from power-up, with the stuck bit and tck parked");
    bist_run_parked(STATUS_FAULT_W2, "first run from power-up");
    if ($realtime >= fault_until_ns) fail($sformatf("the first run was read after %0d ns, when the stuck bit was cleared",
                                                    fault_until_ns));
    while ($realtime < fault_until_ns) step();

    note("passing run right after the failing one, with tck parked, then trst_n and rst_n before tck runs again");
    bist_run_parked(STATUS_PASS, "passing run after a failing run", 1'b1);

    setup_probe();
    stim.slot_pool.delete();
    for (int i = 0; i < 12; i++) stim.slot_pool.push_back(stim.draw(0, SLOTS - 1));
    foreach (stim.slot_pool[i]) stim.send(stim.probe_hit(stim.slot_pool[i], 100));
    probe_slots(stim.slot_pool, 3);

    note("memory BIST run; hits offered during it wait and find empty tables");
    tap_ir(IR_MBIST_RUN);
    start = tap_mark_cycle;
    bist_expected = 1'b1;
    step(40);
    bist_clear();
    hold_window_open();
    for (int i = 0; i < 24; i++) stim.send(stim.probe_hit(stim.slot_pool[i % stim.slot_pool.size()]));
    wait_quiet(8000);
    check_hold("passing run", 1'b1, start);
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_PASS, "after a passing run");
    bist_expected = 1'b0;

    note("rewrite records only: seeds kept, contexts zero");
    for (int t = 0; t < stim.tag_field.size(); t++) stim.write_probe_records(t);
    probe_slots(stim.slot_pool, 3);
    for (int i = 0; i < 300; i++) stim.send_random_item();
    wait_quiet();

    note("memory BIST started under traffic: the two buffered words wait for the run");
    for (int t = 0; t < stim.tag_field.size(); t++) stim.write_probe_records(t);
    wait_quiet();
    for (int i = 0; i < 400; i++) stim.send(stim.probe_hit(stim.slot_pool[stim.draw(0, stim.slot_pool.size() - 1)], 3));
    step(20);
    sb.keep_snapshots = 1'b1;
    hold_window_open();
    bist_expected = 1'b1;
    tap_ir(IR_MBIST_RUN);
    start = tap_mark_cycle;
    while (low_streak < 100 && cycle - start < 2000) step();
    sb.keep_snapshots = 1'b0;
    sb.replay_after_clear(2);
    resync_plan();
    wait_quiet(8000);
    if (longest_low < 2560) fail($sformatf("admission held %0d cycles under traffic, too short for a run", longest_low));
    note($sformatf("admission held %0d cycles, run ended %0d cycles after Update-IR", longest_low, longest_low_end - start));
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_PASS, "after a run started under traffic");
    bist_last_word();

    note("core reset in the middle of a run: the run starts again");
    tap_ir(IR_MBIST_RUN);
    bist_expected = 1'b1;
    step(1000);
    pulse_reset(RESET_CORE, 0.0);
    step(40);
    hold_window_open();
    for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());
    wait_quiet(8000);
    check_hold("reset in mid-run", 1'b1, release_edge, 3300, 1'b1);
    bist_clear();
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_PASS, "after a reset in mid-run");
    bist_expected = 1'b0;
    setup_probe();

    note("core reset in a run after MBIST_STATUS was loaded: no restart, done stays clear");
    tap_ir(IR_MBIST_RUN);
    start = tap_mark_cycle;
    step(300);
    tap_ir(IR_MBIST_STATUS);
    if (cycle - start > 2000) fail("status instruction loaded too late to meet the run");
    pulse_reset(RESET_CORE, 0.0);
    wait_ready(300);
    check_status(16'h0000, "after a core reset ended the run");

    // Hold until a restarted run would have ended
    // The first read can come before a done set by the sweep crosses to tck, so
    // read again long after the sweep. hit_ready must stay high, because no word
    // is offered and no run may start.
    if (stim.offers.size() != 0 || offer_busy) fail("words still offered after the aborted run");
    while (cycle - release_edge < 3400) begin
      if (!hit_ready) begin
        fail($sformatf("hit_ready fell %0d cycles after rst_n with no run requested", cycle - release_edge));
        break;
      end
      step();
    end
    check_status(16'h0000, "3400 cycles after a core reset ended the run");
    note($sformatf("aborted run: status read %0d cycles after rst_n", cycle - release_edge));

    // Start a full run after the aborted one
    tap_ir(IR_MBIST_RUN);
    start = tap_mark_cycle;
    bist_expected = 1'b1;
    step(40);
    bist_clear();
    hold_window_open();
    for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());
    wait_quiet(8000);
    check_hold("run after an aborted run", 1'b1, start);
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_PASS, "after a run that followed an aborted run");
    bist_expected = 1'b0;
    setup_probe();

    note("rst_n in each cycle of the start transfer: the run restarts after the reset");
    foreach (offsets[i]) begin
      tap_ir(IR_BYPASS);
      bist_expected = 1'b1;
      tap_ir(IR_MBIST_RUN, RESET_CORE, offsets[i] * period_ns);
      #(TCK_PERIOD_NS);
      wait (rst_n);
      step(40);
      hold_window_open();
      for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());
      wait_quiet(8000);
      check_hold($sformatf("rst_n %0d cycles after Update-IR", offsets[i]), 1'b1, release_edge, 3300, 1'b1);
      bist_clear();
      tap_ir(IR_MBIST_STATUS);
      check_status(STATUS_PASS, $sformatf("rst_n %0d cycles after Update-IR", offsets[i]));
      bist_expected = 1'b0;
    end

    last_merge_cleared("memory BIST run", 1'b1);

    note("traffic after the runs");
    stim.slot_pool.delete();
    setup_probe();
    for (int i = 0; i < 400; i++) stim.send_random_item();
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------------------------
  // Memory BIST with a stuck bit in candidate way 2, armed at +sram_fault_from_ns
  longint bist_start_cycle = 0;

  task automatic bist_run_to_status(string label);
    bit [63:0] value;
    tap_ir(IR_MBIST_RUN);
    bist_start_cycle = tap_mark_cycle;
    bist_expected = 1'b1;
    step(40);
    bist_clear();
    hold_window_open();
    for (int k = 0; k < 3; k++) stim.send(stim.reserved_word());
    stim.send(stim.probe_hit(stim.draw(0, SLOTS - 1)));
    step(200);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, '0, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: done read %b during the run", label, value[0]));
  endtask

  task automatic test_mbist_fault();
    string label;
    longint start;

    if (fault_name == "" || fault_from_ns == 0) fail("this run needs +sram_fault and +sram_fault_from_ns");

    note("passing run with tck running, before the stuck bit is armed");
    bist_run_passing("run before the fault");
    if ($realtime >= fault_from_ns) fail($sformatf("the passing run was read after %0d ns, when the stuck bit was armed",
                                                   fault_from_ns));
    while ($realtime < fault_from_ns) step();

    note("MBIST_STATUS, then MBIST_RUN with the stuck bit and tck parked");
    bist_run_parked(STATUS_FAULT_W2, "failing run after a passing run");

    setup_probe();
    for (int i = 0; i < 300; i++) stim.send_random_item();
    wait_quiet();

    note("memory BIST run with a stuck bit; instruction changed to MBIST_STATUS during the run");
    bist_run_to_status("first run");
    wait_quiet(8000);
    check_hold("faulty run", 1'b1, bist_start_cycle);
    bist_expected = 1'b0;
    check_status(STATUS_FAULT_W2, "after the faulty run");

    note("status reads with a core reset at each cycle around Capture-DR");
    for (int offset = -26; offset <= 4; offset++) begin
      check_status(STATUS_FAULT_W2, $sformatf("rst_n %0d cycles from Capture-DR", offset), RESET_CORE, offset * period_ns);
      wait (rst_n);
    end
    wait_ready();

    note("trst_n alone, then both resets: the held result is read again");
    pulse_reset(RESET_TAP, 1.7);
    check_idcode("after trst_n");
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_FAULT_W2, "after trst_n");
    pulse_reset(RESET_BOTH, 0.0);
    wait_ready();
    check_fresh("after both resets");
    tap_ir(IR_MBIST_STATUS);
    check_status(STATUS_FAULT_W2, "after both resets");

    note("resets in each tck cycle of the done transfer");
    for (int kind = RESET_CORE; kind <= RESET_TAP; kind++) begin
      for (int k = 0; k < 4; k++) begin
        label = $sformatf("%s %0d tck cycles after done", kind == RESET_CORE ? "rst_n" : "trst_n", k);
        bist_run_to_status(label);
        start = cycle;
        while (!(hit_ready && rst_n) && cycle - start < 4000) step();
        pulse_reset(kind, k * TCK_PERIOD_NS);
        wait_quiet(8000);
        check_hold(label, 1'b1, bist_start_cycle);
        bist_expected = 1'b0;
        if (kind == RESET_TAP) tap_ir(IR_MBIST_STATUS);
        check_status(STATUS_FAULT_W2, label);
      end
    end

    note("traffic after the runs");
    setup_probe();
    for (int i = 0; i < 400; i++) stim.send_random_item();
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------------------------
  // Long random run
  task automatic test_random();
    setup_probe();
    probe_combinational = 1'b1;
    for (int segment = 0; segment < 8; segment++) begin
      stim.slot_pool.delete();
      case (segment % 4)
        1: for (int i = 0; i < 4; i++) stim.slot_pool.push_back(stim.draw(0, SLOTS - 1));
        2: for (int i = 0; i < 16; i++) stim.slot_pool.push_back(4 * stim.draw(0, 255) + segment % 4);
        3: stim.slot_pool.push_back(stim.draw(0, SLOTS - 1));
        default: ;
      endcase
      ready_mode = 2;
      ready_percent = 40 + 20 * (segment % 4);
      note($sformatf("segment %0d: %s, evt_ready high %0d%% of cycles", segment,
                     stim.slot_pool.size() == 0 ? "all slots" : $sformatf("%0d slots", stim.slot_pool.size()), ready_percent));
      for (int i = 0; i < 800; i++) stim.send_random_item();
      while (stim.offers.size() > 0) step(50);
      wait_quiet(20000);
      if (segment == 3) begin
        note("rewrite seeds and probe records");
        setup_probe();
      end
    end
    probe_combinational = 1'b0;
    note($sformatf("model: %0d hits, %0d rules fired, %0d chains, %0d acknowledgements, %0d errors",
                   sb.model.hits, sb.model.rules_fired, sb.model.chains, sb.model.acks, sb.model.errors));
  endtask

  //--------------------------------------------------------------------------------------------
  // Transfer edges of a lone hit's words
  // Every count of firing records in a hit's own bucket and in its chained bucket is
  // tried, and every word must transfer within 10 cycles of the hit's own transfer.
  // Records that match the tag but need a hit of another field stay candidates that
  // cannot fire, because every probe hit starts its flow.
  function automatic bit [127:0] idle_record(int tag);
    bit [127:0] record;
    stim.need_clear();
    stim.need_tag(0, tag);
    stim.need_field[0] = 3'((int'(stim.tag_field[tag]) + 1) % FIELDS);
    record = stim.record_of(tag, stim.new_rule(), 1);
    if (stim.chance(50)) record[16:1] = ~record[16:1];
    return record;
  endfunction

  function automatic void fill_bucket(int tag, bit [7:0] index, int firing, int pointer_way, bit [7:0] target);
    int ways [$];
    int pick;
    int swap;
    bit [127:0] record;
    for (int w = 0; w < WAYS; w++) ways.push_back(w);
    for (int i = WAYS - 1; i > 0; i--) begin
      pick = stim.draw(0, i);
      swap = ways[i];
      ways[i] = ways[pick];
      ways[pick] = swap;
    end
    for (int i = 0; i < WAYS; i++) begin
      record = (i < firing) ? stim.always_record(tag, stim.new_rule()) : idle_record(tag);
      if (ways[i] == pointer_way) record = set_chain(record, 1'b1, target);
      stim.write_record(ways[i], index, record);
    end
  endfunction

  task automatic chain_transfer();
    int tags [WAYS + 1][WAYS + 2];
    int source;
    int words;
    int want;
    int late;
    longint latency;
    longint worst;
    string edges;
    bit [7:0] target;

    sb.log_presents = 1'b1;
    stim.write_seeds_random();
    stim.clear_tags();
    note("write a bucket for every count of firing records, with and without a chained bucket");

    // A chained count of WAYS + 1 stands for a bucket that does not chain
    for (int own = 0; own <= WAYS; own++) begin
      for (int chained = 0; chained <= WAYS + 1; chained++) begin
        tags[own][chained] = stim.add_tag(3'(stim.draw(0, 5)));
        if (chained <= WAYS) begin
          target = stim.take_bucket();
          fill_bucket(tags[own][chained], stim.tag_bucket[tags[own][chained]], own, stim.draw(0, WAYS - 1), target);
          fill_bucket(tags[own][chained], target, chained, -1, 8'd0);
        end else begin
          fill_bucket(tags[own][chained], stim.tag_bucket[tags[own][chained]], own, -1, 8'd0);
        end
      end
    end
    wait_quiet();

    worst = 0;
    late = 0;
    for (int round = 0; round < 3; round++) begin
      for (int own = 0; own <= WAYS; own++) begin
        for (int chained = 0; chained <= WAYS + 1; chained++) begin
          want = (own + 2) / 3 + ((chained <= WAYS) ? (chained + 2) / 3 : 0);
          if (want == 0) continue;
          source = stim.next_id();
          stim.send(stim.tag_hit(tags[own][chained], stim.draw(0, SLOTS - 1), 1'b1));
          wait_quiet();
          if (sb.expected_words[source] != want) begin
            fail($sformatf("own bucket firing %0d, chained %0d: model gave %0d words, the setup meant %0d", own,
                           chained, sb.expected_words[source], want));
          end
          words = 0;
          edges = "";
          foreach (sb.present_log[i]) begin
            if (sb.present_log[i].source != source) continue;
            latency = sb.present_log[i].transfer_edge - sb.accept_edge[source];
            edges = {edges, $sformatf(" %0d", latency)};
            if (latency > worst) worst = latency;
            if (latency > LATENCY_LIMIT) begin
              late++;
              fail($sformatf("own bucket firing %0d, %s: word %0d of %0d transferred %0d cycles after its hit",
                             own, (chained <= WAYS) ? $sformatf("chained bucket firing %0d", chained) : "no chain",
                             words, want, latency));
            end
            words++;
          end
          if (words != want) fail($sformatf("own bucket firing %0d, chained %0d: %0d words transferred, not %0d",
                                            own, chained, words, want));
          sb.check_lone_hit(source, $sformatf("own bucket firing %0d, chained %0d", own, chained),
                            (own > 0) ? FIRST_WORD_EDGE : FIRST_WORD_EDGE + 1);
          if (round == 0) begin
            note($sformatf("own bucket firing %0d, %s: transfers at edges%s", own,
                           (chained <= WAYS) ? $sformatf("chained bucket firing %0d", chained) : "no chain", edges));
          end
          sb.present_log.delete();
        end
      end
    end
    note($sformatf("latest word transfer %0d cycles after its hit, %0d words beyond %0d", worst, late, LATENCY_LIMIT));
    sb.log_presents = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------
  // Core reset at many phases of the clock, in mid-traffic
  // hit_ready and evt_valid must change only at clk edges, so the neighbours never
  // sample them in the middle of a change. The reset is held for the minimum length,
  // and the first word behind it waits so that it transfers in the first cycle that
  // hit_ready is high.
  task automatic reset_phase();
    real offsets [$];
    real offset;
    string state;
    int slots [$];
    bit both_high;
    longint start;
    int hits_before;
    int events_before;

    for (int i = 0; i < 10; i++) offsets.push_back((0.05 + 0.1 * i) * period_ns);
    offsets.push_back(period_ns - 0.5);

    setup_probe();
    for (int i = 0; i < 16; i++) slots.push_back(64 * i + stim.draw(0, 63));
    hits_before = gate_edge_hits;
    events_before = gate_edge_events;
    watch_ports = 1'b1;
    for (int round = 0; round < 2 * offsets.size(); round++) begin
      offset = offsets[round / 2];
      state = "hit_ready and evt_valid high";
      if (round % 2 == 1) state = "evt_valid high and evt_ready low";
      note($sformatf("rst_n falls %0.3f ns after a clk edge (%0.3f ns before the next), %s", offset, period_ns - offset,
                     state));
      ready_mode = 2;
      ready_percent = (round % 2 == 0) ? 70 : 0;
      stim.slot_pool = slots;
      for (int i = 0; i < 200; i++) stim.send(stim.probe_hit(stim.pool_slot(), 10), stim.draw(0, 1));

      // Wait for an edge behind which the outputs to be watched are high
      start = cycle;
      both_high = 1'b0;
      while (!both_high && cycle - start < 2000) begin
        step();
        both_high = evt_valid && (round % 2 == 1 || (hit_ready && hit_valid));
      end
      if (!both_high) fail("no cycle with the outputs high to place the reset in");

      #(offset - 0.001);
      hold_core_reset(RESET_MIN_CYCLES);
      stim.send(stim.probe_hit(slots[0], 100));
      wait_ready();
      ready_mode = 0;
      check_fresh($sformatf("after a reset %0.3f ns after an edge", offset));
      setup_probe();
    end
    watch_ports = 1'b0;

    // The block must still run as usual at the last edge before the gating
    note($sformatf("%0d hit words and %0d event words transferred at edge %0d after the fall", gate_edge_hits - hits_before,
                   gate_edge_events - events_before, RESET_GATE_EDGES));
    if (gate_edge_hits == hits_before) fail($sformatf("no hit word transferred at edge %0d of any reset", RESET_GATE_EDGES));
    if (gate_edge_events == events_before) begin
      fail($sformatf("no event word transferred at edge %0d of any reset", RESET_GATE_EDGES));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Packets ended at a nearly full event queue
  // With evt_ready low, one-word seed acknowledgements fill the output buffer and the
  // queue to a swept level, and nothing is left in flight. A record write is then cut
  // short by a word that gives more than it reserves: a reserved word (cause 4 and
  // cause 1), a hit firing in both its buckets (cause 4 and four words), and the other
  // kinds of word. Once evt_ready rises, every word must arrive in stream order: the
  // acknowledgements, then the cause 4 event, then the cutting word's own events.
  task automatic test_queue_cut();
    int full;
    int accepted_before;
    int checked_before;
    int owed;
    int due;
    int delivered;
    longint start;
    bit [7:0] target;
    string kinds [6] = '{"reserved word", "hit firing four words", "unknown opcode", "hit of field 7",
                         "seed write", "record write"};
    int first;
    int taken;
    int expect_taken;
    int adjacent;
    string place;

    stim.write_seeds_random();
    stim.clear_tags();
    full = stim.add_tag(3'(stim.draw(0, 5)));
    target = stim.take_bucket();
    for (int w = 0; w < WAYS; w++) begin
      stim.write_record(w, stim.tag_bucket[full], set_chain(stim.always_record(full, stim.new_rule()), w == 0, target));
      stim.write_record(w, target, stim.always_record(full, stim.new_rule()));
    end
    wait_quiet();

    for (int kind = 0; kind < 6; kind++) begin
      for (int length = 1; length <= 2; length++) begin
        for (int fill = 26; fill <= 36; fill++) begin
          ready_mode = 1;
          step(2);
          accepted_before = sb.accepted_count;
          checked_before = int'(sb.words_checked);
          for (int i = 0; i < fill; i++) stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));
          start = cycle;
          while ((stim.offers.size() > 0 || offer_busy) && cycle - start < 200) step();
          step(20);

          // cut a record write after its header or its first data word
          stim.send(record_header(3'(stim.draw(0, WAYS - 1)), 8'(stim.random.next()), 47'(stim.random.word64())));
          if (length == 2) stim.send(record_data0(stim.always_record(full, stim.new_rule())));
          case (kind)
            0: stim.send(stim.reserved_word());
            1: stim.send(stim.tag_hit(full, stim.draw(0, SLOTS - 1)));
            2: stim.send({WORD_HEADER, 4'd0, 58'(stim.random.word64())});
            3: stim.send(hit_word(1'b0, 3'd7, 8'(stim.random.next()), 10'(stim.draw(0, SLOTS - 1)), 16'(stim.random.next())));
            4: stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0)));
            default: stim.write_record(stim.draw(0, WAYS - 1), 8'(stim.random.next()), stim.always_record(full, stim.new_rule()));
          endcase
          step(40);
          owed = sb.expected.size();
          ready_mode = 0;
          wait_quiet(1000);

          // count the words against the model's answer to every word taken
          due = 0;
          for (int s = accepted_before; s < sb.accepted_count; s++) due += sb.expected_words[s];
          delivered = int'(sb.words_checked) - checked_before;
          if (delivered != due) begin
            fail($sformatf("%s after %0d packet words at fill %0d: %0d event words delivered, %0d due", kinds[kind],
                           length, fill, delivered, due));
          end
          if (fill == 30 || fill == 33) begin
            note($sformatf("%s after %0d packet words at fill %0d: %0d words owed before evt_ready rose, %0d delivered",
                           kinds[kind], length, fill, owed, delivered));
          end
        end
      end
    end

    // Two hits of four words each, behind seed writes that fill the queue with
    // evt_ready low. The hits follow the seed writes at once, so that one is taken
    // while a seed write is in the pipeline but not yet counted, or after the seed
    // writes have settled, when 28 of them are taken at once and two more wait in
    // the input buffer.
    note("two hits of four words behind seed writes that fill the queue");
    adjacent = 0;
    for (int settle = 0; settle <= 1; settle++) begin
      for (int fill = 20; fill <= 36; fill++) begin
        place = (settle == 1) ? "behind settled" : "right behind";
        ready_mode = 1;
        step(2);
        accepted_before = sb.accepted_count;
        checked_before = int'(sb.words_checked);
        for (int i = 0; i < fill; i++) stim.send(seed_word(2'd3, 5'd0, stim.seed_value(3, 0), 43'(stim.random.word64())));

        // Check the words taken against the admission bound
        if (settle == 1) begin
          start = cycle;
          while ((stim.offers.size() > 0 || offer_busy) && cycle - start < 200) step();
          step(20);
          taken = sb.accepted_count - accepted_before;
          expect_taken = (fill < 30) ? fill : 30;
          if (taken != expect_taken) fail($sformatf("fill %0d with evt_ready low: %0d seed writes transferred, expected %0d",
                                                    fill, taken, expect_taken));
          if (hit_ready !== (fill < 30)) fail($sformatf("fill %0d with evt_ready low: hit_ready %b after %0d transfers", fill,
                                                       hit_ready, taken));
        end

        first = stim.next_id();
        stim.send(stim.tag_hit(full, stim.draw(0, SLOTS - 1)));
        stim.send(stim.tag_hit(full, stim.draw(0, SLOTS - 1)));
        step(60);
        owed = sb.expected.size();
        ready_mode = 0;
        wait_quiet(1000);

        // Every word was checked in order as it transferred, so count them here
        if (sb.expected_words[first] != 4 || sb.expected_words[first + 1] != 4) begin
          fail($sformatf("fill %0d: model gave %0d and %0d words for the two hits, not 4 each", fill,
                         sb.expected_words[first], sb.expected_words[first + 1]));
        end
        if (sb.accept_edge[first + 1] == sb.accept_edge[first] + 1) adjacent++;
        due = 0;
        for (int s = accepted_before; s < sb.accepted_count; s++) due += sb.expected_words[s];
        delivered = int'(sb.words_checked) - checked_before;
        if (delivered != due) begin
          fail($sformatf("two hits %s seed writes at fill %0d: %0d event words delivered, %0d due",
                         place, fill, delivered, due));
        end
        if (fill == 26 || fill == 30) begin
          note($sformatf("two hits %s seed writes at fill %0d: %0d words owed before evt_ready rose, %0d delivered",
                         place, fill, owed, delivered));
        end
      end
    end
    note($sformatf("the two hits transferred in consecutive cycles in %0d of 34 cases", adjacent));
    if (adjacent == 0) fail("the two hits never transferred in consecutive cycles");
  endtask

  //--------------------------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sram_fault=%s", fault_name));
    void'($value$plusargs("sram_fault_from_ns=%d", fault_from_ns));
    void'($value$plusargs("sram_fault_until_ns=%d", fault_until_ns));
    dre_report::test_name = test_name;
    sb = new();
    sb.debug = $test$plusargs("debug_events");
    // The stuck bit sits at address 42, so the faulty run keeps its records out of that bucket
    stim = new(seed, (fault_name == "") ? -1 : 42);
    ready_random = new(64'(seed) + 64'd1000);
    junk_random = new(64'(seed) + 64'd2000);
    cycle_limit = (test_name == "workload") ? 80000 : 400000;

    // Keep tck idle from power-up in the memory BIST run, which checks that no run starts then
    if (test_name == "mbist") tck_park = 1'b1;

    // Reset both domains from an unknown start
    #0.2;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge clk);
    monitor_on = 1'b1;
    #(30.0);
    trst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready();
    step();
    note($sformatf("out of reset, hit_ready after %0d cycles, clk %0.3f ns", last_ready_rise, period_ns));

    case (test_name)
      "workload": test_workload();
      "bank": test_bank();
      "chain": test_chain();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "tap": test_tap();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "random": test_random();
      "queue_cut": test_queue_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    if (stim.offers.size() != 0 || offer_busy) fail("words left unsent");
    if (sb.expected.size() != 0) fail($sformatf("event words never arrived: %s", sb.missing()));
    note($sformatf("%0d words accepted, %0d event words checked, %0d core resets, %0d words lost to resets",
                   sb.accepted_count, sb.words_checked, reset_count, sb.dropped_words));
    dre_report::verdict();
  end

endmodule
