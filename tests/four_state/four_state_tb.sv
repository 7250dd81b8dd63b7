`timescale 1ns/1ps

// No control output is unknown after reset, with every flop starting at X
module four_state_tb;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 0.3;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_REG_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int RESET_GRACE = 3;
  localparam int IDLE_CYCLES = 8;
  localparam int SYMBOL_TONES = 32;
  localparam int RUN_CYCLES = 1500;
  localparam int ACCESS_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam real WATCHDOG_NS = 20000.0;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [23:0] ID_PRODUCT = 24'h504e54;

  // Clocks
  logic core_clk = 0;
  logic reg_clk = 0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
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

  // Block under test in functional mode
  logic        core_rst_n = 1;
  logic        reg_rst_n = 1;
  logic        in_valid = 0;
  logic        in_ready;
  logic [31:0] in_tone0 = 0;
  logic [31:0] in_tone1 = 0;
  logic [10:0] in_index = 0;
  logic        in_sym_first = 0;
  logic        in_slot_first = 0;
  logic        in_burst_end = 0;
  logic        out_valid;
  logic [31:0] out_tone0;
  logic [31:0] out_tone1;
  logic [10:0] out_index;
  logic        out_sym_first;
  logic        out_slot_first;
  logic        out_burst_end;
  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [11:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [7:0]  scan_out;

  ussela_pnt u_block (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_tone0(in_tone0),
    .in_tone1(in_tone1),
    .in_index(in_index),
    .in_sym_first(in_sym_first),
    .in_slot_first(in_slot_first),
    .in_burst_end(in_burst_end),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_tone0(out_tone0),
    .out_tone1(out_tone1),
    .out_index(out_index),
    .out_sym_first(out_sym_first),
    .out_slot_first(out_slot_first),
    .out_burst_end(out_burst_end),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Reset edges on each clock
  int core_edges_low = 0;
  int reg_edges_core_low = 0;
  int reg_edges_reg_low = 0;
  bit core_checked = 0;
  bit reg_checked = 0;
  int failures = 0;
  int output_beats = 0;
  int unknown_tones = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_low++;
    end
    if (core_edges_low >= RESET_GRACE) begin
      core_checked = 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!core_rst_n) begin
      reg_edges_core_low++;
    end
    if (!reg_rst_n) begin
      reg_edges_reg_low++;
    end
    if (reg_edges_reg_low >= RESET_GRACE) begin
      reg_checked = 1;
    end
  end

  task automatic fail(input string message);
    if (failures < REPORT_LIMIT) begin
      $display("FAIL at %0t: %s", $time, message);
    end
    failures++;
  endtask

  // Control outputs, from the third edge of each reset on, as the interface
  // specification gives it. The checks use reduction XOR, since Icarus 13
  // reported known concatenations as unknown through $isunknown.
  always @(negedge core_clk) begin
    if (core_checked) begin
      if (^{in_ready, out_valid, out_sym_first, out_slot_first, out_burst_end, out_index, scan_out} === 1'bx) begin
        fail($sformatf("in_ready %b out_valid %b out_sym_first %b out_slot_first %b out_burst_end %b out_index %b scan_out %b",
                       in_ready, out_valid, out_sym_first, out_slot_first, out_burst_end, out_index, scan_out));
      end
      if (out_valid === 1'b1) begin
        output_beats++;
        if (^{out_tone0, out_tone1} === 1'bx) begin
          unknown_tones++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked && csr_ack !== 1'b0 && csr_ack !== 1'b1) begin
      fail($sformatf("csr_ack %b", csr_ack));
    end
  end

  task automatic finish;
    if (failures == 0) begin
      $display("PASS no control output unknown from the third edge of each reset to %0t", $time);
    end else begin
      $display("FAIL %0d samples or checks failed", failures);
    end
    $finish;
  endtask

  // An unknown in_ready or csr_ack can stall the stimulus
  initial begin
    #(WATCHDOG_NS);
    fail("time-out, the stimulus did not finish");
    finish();
  end

  // A beat driven at a falling edge moves at the next rising edge if in_ready is high
  task automatic send_beat(input int index, input bit first, input bit slot_first, input bit burst_end);
    in_valid = 1;
    in_index = 11'(index);
    in_sym_first = first;
    in_slot_first = slot_first;
    in_burst_end = burst_end;
    in_tone0 = {16'(1000 + index), 16'(-index)};
    in_tone1 = {16'(-1000 - index), 16'(index)};
    while (in_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    in_valid = 0;
  endtask

  task automatic read_register(input logic [11:0] address);
    int waited = 0;
    @(negedge reg_clk);
    csr_write = 0;
    csr_addr = address;
    csr_req = 1;
    while (csr_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for a read of %h", address));
    end else if (^csr_rdata === 1'bx || csr_rdata[31:8] !== ID_PRODUCT) begin
      // Bits 7:0 hold the revision, which a metal-only release raises
      fail($sformatf("ID reads %h", csr_rdata));
    end else begin
      $display("register read of %h returned %h after %0d reg_clk cycles", address, csr_rdata, waited);
    end
    csr_req = 0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Clocks run on the unknown state before the resets
    repeat (IDLE_CYCLES) @(negedge core_clk);
    if (^{in_ready, out_valid, csr_ack} !== 1'bx) begin
      fail("in_ready, out_valid and csr_ack are known before reset, so the flops do not start at X");
    end

    // Both resets at their minimum lengths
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

    // One short burst-end symbol, closed by the next symbol's first beat,
    // while the host reads the ID register
    fork
      begin
        @(negedge core_clk);
        for (int k = 0; k < SYMBOL_TONES; k++) begin
          send_beat(k, k == 0, k == 0, k == 0);
        end
        send_beat(0, 1, 0, 0);
      end
      read_register(ID);
    join

    repeat (RUN_CYCLES) @(negedge core_clk);

    $display("%0d output beats, %0d of them with unknown tones", output_beats, unknown_tones);
    if (output_beats != SYMBOL_TONES) begin
      fail($sformatf("%0d output beats for a symbol of %0d tones", output_beats, SYMBOL_TONES));
    end
    finish();
  end

endmodule
