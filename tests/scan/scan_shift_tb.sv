`timescale 1ns/1ps

// Shift through every scan chain of the netlist, then return to functional mode
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_CYCLES = MAX_LENGTH + EXTRA_CYCLES;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 0.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_REG_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int RESET_GRACE = 3;
  localparam int FUNCTIONAL_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // Clocks
  real core_period_ns = SHIFT_PERIOD_NS;
  logic core_clk = 0;
  logic reg_clk = 0;

  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Block under test, with the functional inputs idle
  logic        core_rst_n = 1;
  logic        reg_rst_n = 1;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic        out_sym_first;
  logic        out_slot_first;
  logic        out_burst_end;
  logic [10:0] out_index;
  logic [31:0] out_tone0;
  logic [31:0] out_tone1;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  ussela_pnt u_block (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_tone0(32'd0),
    .in_tone1(32'd0),
    .in_index(11'd0),
    .in_sym_first(1'b0),
    .in_slot_first(1'b0),
    .in_burst_end(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_tone0(out_tone0),
    .out_tone1(out_tone1),
    .out_index(out_index),
    .out_sym_first(out_sym_first),
    .out_slot_first(out_slot_first),
    .out_burst_end(out_burst_end),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and inversion from the chain order
  int length [CHAINS];
  int parity [CHAINS];
  int cycles;
  int failures = 0;

  bit shifted_in [CHAINS][MAX_CYCLES];
  bit shifted_out [CHAINS][MAX_CYCLES];

  task automatic fail(input string message);
    if (failures < REPORT_LIMIT) begin
      $display("FAIL %s", message);
    end
    failures++;
  endtask

  function automatic string inversion(input int inverted);
    if (inverted != 0) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // True when scan_out[sink] repeats scan_in[source] after lag clocks,
  // inverted or not, over every cycle that the run gives
  function automatic bit lag_matches(input int source, input int sink, input int lag, output int inverted);
    inverted = shifted_out[sink][lag] ^ shifted_in[source][0];
    for (int s = lag; s < cycles; s++) begin
      if ((shifted_out[sink][s] ^ shifted_in[source][s - lag]) != inverted[0]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Which input, if any, reaches a broken chain's output
  task automatic diagnose(input int sink);
    int inverted;
    bit found = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 0; lag <= cycles - EXTRA_CYCLES; lag++) begin
        if (lag_matches(source, sink, lag, inverted)) begin
          $display("  scan_out[%0d] repeats scan_in[%0d] after %0d clocks, %s", sink, source, lag, inversion(inverted));
          found = 1;
          break;
        end
      end
    end
    if (!found) begin
      $display("  scan_out[%0d] repeats no scan input", sink);
    end
  endtask

  // Functional-mode checks after each core_clk edge
  int core_edges_low = 0;
  int core_edges_high = 0;
  int reg_edges_core_low = 0;
  int reg_edges_reg_low = 0;
  int ready_edge = 0;
  bit functional = 0;

  always @(posedge core_clk) begin
    if (functional && !core_rst_n) begin
      core_edges_low++;
    end
    if (functional && core_rst_n && core_edges_low > 0) begin
      core_edges_high++;
    end
  end

  always @(posedge reg_clk) begin
    if (functional && !core_rst_n) begin
      reg_edges_core_low++;
    end
    if (functional && !reg_rst_n) begin
      reg_edges_reg_low++;
    end
  end

  always @(negedge core_clk) begin
    if (functional) begin
      if (scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %h outside test mode", scan_out));
      end
      if (!core_rst_n && core_edges_low >= RESET_GRACE && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b, out_valid %b after %0d edges of core reset", in_ready, out_valid, core_edges_low));
      end
      if (core_rst_n && core_edges_high > 0 && ready_edge == 0 && in_ready === 1'b1) begin
        ready_edge = core_edges_high;
      end
      if (core_rst_n && core_edges_high > 0 && core_edges_high < RESET_GRACE && in_ready !== 1'b0) begin
        fail($sformatf("in_ready rose at edge %0d after the core reset, not %0d", core_edges_high, RESET_GRACE));
      end
      if (core_rst_n && core_edges_high >= RESET_GRACE && in_ready !== 1'b1) begin
        fail($sformatf("in_ready is %b at edge %0d after the core reset", in_ready, core_edges_high));
      end
      if (core_edges_low >= RESET_GRACE && out_valid !== 1'b0) begin
        fail("out_valid without input");
      end
      if (reg_edges_reg_low >= RESET_GRACE && csr_ack !== 1'b0) begin
        fail("csr_ack without a request");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (functional && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %h outside test mode", scan_out));
    end
  end

  initial begin
    int longest = 0;
    int inverted;

    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("parity%0d=%%d", i), parity[i])) begin
        $display("FAIL no length or parity for chain %0d", i);
        $finish;
      end
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("FAIL chain %0d length %0d is outside 1 to %0d", i, length[i], MAX_LENGTH);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + EXTRA_CYCLES;

    // Shift mode from the power-up state: inputs change and outputs are
    // sampled at the falling edge, halfway between shift clocks
    for (int s = 0; s < cycles; s++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        shifted_out[i][s] = scan_out[i];
        shifted_in[i][s] = 1'($urandom);
        scan_in[i] = shifted_in[i][s];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (lag_matches(i, i, length[i], inverted) && inverted == parity[i]) begin
        $display("chain %0d: %0d clocks from scan_in to scan_out, %s, as the chain order gives", i, length[i],
                 inversion(inverted));
      end else begin
        fail($sformatf("chain %0d does not shift %0d clocks %s from scan_in[%0d] to scan_out[%0d]", i, length[i],
                       inversion(parity[i]), i, i));
        diagnose(i);
      end
    end

    // Functional mode: test_mode falls, then both resets at their minimum lengths
    @(negedge core_clk);
    scan_en = 0;
    @(negedge core_clk);
    test_mode = 0;
    core_period_ns = CORE_PERIOD_NS;
    @(negedge core_clk);
    functional = 1;
    core_rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        wait (reg_edges_reg_low == REG_RESET_CYCLES);
        @(negedge reg_clk);
        reg_rst_n = 1;
      end
      begin
        wait (core_edges_low >= CORE_RESET_CYCLES && reg_edges_core_low >= CORE_RESET_REG_CYCLES);
        @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    $display("core reset held for %0d core_clk and %0d reg_clk edges, register reset for %0d reg_clk edges",
             core_edges_low, reg_edges_core_low, reg_edges_reg_low);

    repeat (FUNCTIONAL_CYCLES) begin
      @(negedge core_clk);
      scan_in = 8'($urandom);
    end
    if (ready_edge == RESET_GRACE) begin
      $display("in_ready rose at core_clk edge %0d after the core reset", ready_edge);
    end

    if (failures == 0) begin
      $display("PASS scan shift through %0d chains and return to functional mode", CHAINS);
    end else begin
      $display("FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
