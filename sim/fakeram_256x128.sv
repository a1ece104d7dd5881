// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FAULT_ADDRESS = 42;
  localparam int FAULT_BIT = 3;

  logic [127:0] memory [256];
  logic         fault_named;
  string        fault_name;
  string        instance_name;
  int           fault_from_ns;
  int           fault_until_ns;

  function automatic logic name_contains(string text, string pattern);
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + pattern.len() <= text.len(); start++) begin
      if (text.substr(start, start + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Arm the stuck-at fault when the plusarg names this instance
  // The plusarg is matched as a substring of %m, because a flat netlist keeps
  // the wrapper path inside one escaped name (\u_cand_w2.u_macro ). The fault
  // can be limited to a window, +sram_fault_from_ns and +sram_fault_until_ns,
  // so that one run sees the same SRAM pass and fail.
  initial begin
    fault_named = 1'b0;
    instance_name = $sformatf("%m");
    fault_from_ns = 0;
    fault_until_ns = 0;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      fault_named = name_contains(instance_name, fault_name);
    end
    void'($value$plusargs("sram_fault_from_ns=%d", fault_from_ns));
    void'($value$plusargs("sram_fault_until_ns=%d", fault_until_ns));
  end

  // Check the fault window at each read
  function automatic logic fault_armed();
    if (!fault_named || $realtime < real'(fault_from_ns)) begin
      return 1'b0;
    end
    return fault_until_ns <= fault_from_ns || $realtime < real'(fault_until_ns);
  endfunction

  // Read the old word, then write
  // An unknown enable, or an unknown write enable or address while enabled,
  // turns every word into X, as the kit's model does.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      rd_out <= fault_armed() && addr_in == 8'(FAULT_ADDRESS)
              ? memory[addr_in] | 128'(1) << FAULT_BIT
              : memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
