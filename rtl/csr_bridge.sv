// Register port front end on the muxed reg_clk. It owns the four-phase
// handshake with the host: a request is captured and raised as a level into
// core_clk, and csr_ack rises with the core's read data once the core's
// acknowledge arrives through a synchronizer. A new request is taken only
// while that acknowledge is low, so a pending access waits here through a
// core reset and runs once after it.
module csr_bridge (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // host side
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // core side
  output logic        request_level,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic acknowledge_synced;
  logic take_request;
  logic complete_request;
  logic release_ack;
  logic capture_clock;
  logic read_enable;
  logic read_clock;

  sync_2ff u_acknowledge_sync (
    .clk(clock),
    .data_in(acknowledge_level),
    .data_out(acknowledge_synced)
  );

  assign take_request = csr_req & ~csr_ack & ~request_level & ~acknowledge_synced;
  assign complete_request = request_level & acknowledge_synced;
  assign release_ack = csr_ack & ~csr_req & ~acknowledge_synced;

  // request level
  always_ff @(posedge clock) begin
    if (reset) begin
      request_level <= 1'b0;
    end else if (take_request) begin
      request_level <= 1'b1;
    end else if (complete_request) begin
      request_level <= 1'b0;
    end
  end

  // request held for the core, without reset
  clock_gate u_capture_gate (
    .clk(clock),
    .enable(take_request),
    .test_enable(scan_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    request_write <= csr_write;
    request_address <= csr_addr;
    request_wdata <= csr_wdata;
  end

  // host acknowledge and read data
  always_ff @(posedge clock) begin
    if (reset) begin
      csr_ack <= 1'b0;
    end else if (complete_request) begin
      csr_ack <= 1'b1;
    end else if (release_ack) begin
      csr_ack <= 1'b0;
    end
  end

  assign read_enable = complete_request | reset;

  clock_gate u_read_gate (
    .clk(clock),
    .enable(read_enable),
    .test_enable(scan_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      csr_rdata <= 32'd0;
    end else begin
      csr_rdata <= read_data;
    end
  end

endmodule
