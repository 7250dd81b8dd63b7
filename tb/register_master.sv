`timescale 1ns/1ps

// Host register master and handshake checker for the register port
module register_master (
  input  logic        clock,
  input  logic        reset_n,
  input  longint      cycle,
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);
  localparam real PERIOD_NS = 4.0;
  localparam int ACK_TIMEOUT = 4000;
  localparam int RESET_GRACE = 3;
  localparam int REPORT_LIMIT = 8;

  int  turnaround = 0;
  int  errors = 0;
  int  accesses = 0;
  int  aborted_accesses = 0;
  bit  busy = 0;
  bit  timed_out = 0;
  real edge_time = -1.0;
  real next_request_time = 0.0;
  real request_time = 0.0;
  real acknowledge_time = 0.0;
  longint request_cycle = 0;
  logic [31:0] scramble = 32'h1234_5678;

  event request_raised;

  initial begin
    request = 0;
    write = 0;
    address = '0;
    write_data = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR register port at %0t ps: %s", $time, text);
    end
  endtask

  function automatic logic [31:0] next_scramble();
    scramble = scramble ^ (scramble << 13);
    scramble = scramble ^ (scramble >> 17);
    scramble = scramble ^ (scramble << 5);
    return scramble;
  endfunction

  task automatic lock();
    while (busy) begin
      @(negedge clock);
      edge_time = $realtime;
    end
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  // One four-phase access. The master drives on the falling edge, so the
  // block samples a new request at the next rising edge. The access returns
  // completed = 0 when reg_rst_n aborts it, and the request is then left low
  // as a reset master leaves it.
  task automatic access(input bit is_write, input logic [11:0] word_address,
                        input logic [31:0] data, output logic [31:0] result,
                        output bit completed);
    completed = 0;
    result = '0;
    lock();
    if ($realtime != edge_time) begin
      @(negedge clock);
      edge_time = $realtime;
    end
    while (!reset_n || $realtime < next_request_time - 0.001) begin
      if (!reset_n) begin
        aborted_accesses++;
        unlock();
        return;
      end
      @(negedge clock);
      edge_time = $realtime;
    end
    issue(is_write, word_address, data, result, completed);
    unlock();
  endtask

  // The same, raised at once, for a caller that is away from any clock edge
  task automatic access_now(input bit is_write, input logic [11:0] word_address,
                            input logic [31:0] data, output logic [31:0] result,
                            output bit completed);
    lock();
    issue(is_write, word_address, data, result, completed);
    unlock();
  endtask

  // The same, raised in the instant that releases reg_rst_n
  task automatic access_at_release(input bit is_write, input logic [11:0] word_address,
                                   input logic [31:0] data, output logic [31:0] result,
                                   output bit completed);
    if (reset_n) begin
      @(negedge reset_n);
    end
    @(posedge reset_n);
    access_now(is_write, word_address, data, result, completed);
  endtask

  task automatic issue(input bit is_write, input logic [11:0] word_address,
                       input logic [31:0] data, output logic [31:0] result,
                       output bit completed);
    int waited;
    completed = 0;
    result = '0;
    write = is_write;
    address = word_address;
    write_data = data;
    request = 1;
    request_time = $realtime;
    request_cycle = cycle;
    -> request_raised;

    waited = 0;
    forever begin
      @(negedge clock);
      edge_time = $realtime;
      if (!reset_n) begin
        request = 0;
        aborted_accesses++;
        return;
      end
      if (acknowledge) begin
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        report($sformatf("no csr_ack for the access to 0x%03h", word_address));
        timed_out = 1;
        return;
      end
    end
    result = read_data;
    acknowledge_time = $realtime;
    request = 0;
    write = next_scramble()[0];
    address = next_scramble()[11:0];
    write_data = next_scramble();

    waited = 0;
    forever begin
      @(negedge clock);
      edge_time = $realtime;
      if (!reset_n) begin
        accesses++;
        completed = 1;
        return;
      end
      if (!acknowledge) begin
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        report($sformatf("csr_ack stays high after the access to 0x%03h", word_address));
        timed_out = 1;
        return;
      end
    end
    next_request_time = $realtime + turnaround * PERIOD_NS;
    accesses++;
    completed = 1;
  endtask

  task automatic write_word(input logic [11:0] word_address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    access(1, word_address, data, unused, completed);
    if (!completed) begin
      report($sformatf("write to 0x%03h did not complete", word_address));
    end
  endtask

  task automatic read_word(input logic [11:0] word_address, output logic [31:0] data);
    bit completed;
    access(0, word_address, '0, data, completed);
    if (!completed) begin
      report($sformatf("read of 0x%03h did not complete", word_address));
    end
  endtask

  task automatic expect_word(input logic [11:0] word_address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(word_address, data);
    if ((data & mask) !== (expected & mask)) begin
      report($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, word_address, data, expected, mask));
    end
  endtask

  // Handshake checker, on the values that each rising edge samples
  int   reset_low_samples = 0;
  bit   previous_request = 0;
  bit   previous_acknowledge = 0;
  bit   request_open = 0;
  bit   read_open = 0;
  bit   request_write = 0;
  logic [31:0] held_data = '0;

  always @(posedge clock) begin
    if (!reset_n) begin
      reset_low_samples++;
      if (reset_low_samples > RESET_GRACE && acknowledge) begin
        report("csr_ack is high while reg_rst_n is asserted");
      end
      previous_request = 0;
      previous_acknowledge = 0;
      request_open = 0;
      read_open = 0;
    end else if (reset_low_samples > 0 && reset_low_samples <= RESET_GRACE) begin
      reset_low_samples = 0;
      previous_request = request;
      previous_acknowledge = acknowledge;
    end else begin
      reset_low_samples = 0;
      if (acknowledge && !previous_acknowledge) begin
        if (!request_open || !previous_request) begin
          report("csr_ack rises without a pending csr_req");
        end
        request_open = 0;
        read_open = !request_write;
        held_data = read_data;
      end else if (acknowledge && previous_acknowledge) begin
        if (read_open && read_data !== held_data) begin
          report("csr_rdata changes while csr_ack is high");
        end
      end else if (!acknowledge && previous_acknowledge) begin
        if (previous_request) begin
          report("csr_ack falls while csr_req is high");
        end
        read_open = 0;
      end
      if (request && !previous_request) begin
        if (acknowledge) begin
          report("csr_req rose while csr_ack was high");
        end
        request_open = 1;
        request_write = write;
      end
      previous_request = request;
      previous_acknowledge = acknowledge;
    end
  end
endmodule
