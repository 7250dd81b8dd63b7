// Tap history store on the 256 x 64 macro. Tracker writes take the macro
// first, tracker 0 ahead of tracker 1, and a register read takes the next free
// cycle. The macro inputs are registered, and a read word is captured into the
// holding register in the cycle after the macro reads it. Flags per half keep
// the slot count that the half holds and which symbols each TRP has finished.
module tap_store (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  // tracker writes
  input  logic [1:0]             store_valid,
  output logic [1:0]             store_ready,
  input  logic [1:0][7:0]        store_address,
  input  logic [1:0][63:0]       store_data,

  // register reads
  input  logic                   history_read,
  input  logic [7:0]             history_address,
  output logic                   history_done,
  output logic [63:0]            history_data,

  // history flags, mask index is [half][TRP]
  output logic [1:0]             half_valid,
  output logic [1:0][15:0]       half_slot,
  output logic [1:0][1:0][15:0]  written_mask
);

  logic               write_grant;
  logic               read_grant;
  logic               read_busy;
  logic               read_issued;
  logic               read_returning;

  logic               memory_enable;
  logic               memory_write;
  logic [7:0]         memory_address;
  logic [63:0]        memory_data;
  logic [63:0]        memory_read_data;

  logic               data_enable;
  logic               data_clock;
  logic               holding_enable;
  logic               holding_clock;
  logic               flag_enable;
  logic               flag_clock;

  logic               status_write;
  logic               write_half;
  logic               write_trp;
  logic [3:0]         write_symbol;
  logic [15:0]        write_slot;
  logic               new_slot;
  logic [1:0][15:0]   half_mask;
  logic [15:0]        symbol_bit;
  logic [1:0][15:0]   mask_next;

  // arbitration
  assign store_ready[0] = 1'b1;
  assign store_ready[1] = ~store_valid[0];
  assign write_grant = store_valid[0] | store_valid[1];
  assign read_busy = read_issued | read_returning | history_done;
  assign read_grant = history_read & ~write_grant & ~read_busy;

  // macro request
  always_ff @(posedge clock) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_enable <= write_grant | read_grant;
      memory_write <= write_grant;
      if (store_valid[0]) begin
        memory_address <= store_address[0];
      end else if (store_valid[1]) begin
        memory_address <= store_address[1];
      end else begin
        memory_address <= history_address;
      end
    end
  end

  assign data_enable = write_grant | reset;

  clock_gate u_data_gate (
    .clk(clock),
    .enable(data_enable),
    .test_enable(scan_enable),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (store_valid[0]) begin
      memory_data <= store_data[0];
    end else begin
      memory_data <= store_data[1];
    end
  end

  sram_256x64 u_memory (
    .clk(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .ce_in(memory_enable),
    .we_in(memory_write),
    .addr_in(memory_address),
    .wd_in(memory_data),
    .rd_out(memory_read_data)
  );

  // read return
  always_ff @(posedge clock) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      history_done <= 1'b0;
    end else begin
      read_issued <= read_grant;
      read_returning <= read_issued;
      history_done <= read_returning;
    end
  end

  // The macro drives unknown data in a cycle without a read, so the word is
  // taken only in the cycle after its read.
  assign holding_enable = read_returning;

  clock_gate u_holding_gate (
    .clk(clock),
    .enable(holding_enable),
    .test_enable(scan_enable),
    .gated_clk(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    history_data <= memory_read_data;
  end

  // history flags, updated with the macro's write of entry 3
  assign status_write = memory_enable & memory_write & (memory_address[1:0] == 2'd3);
  assign write_half = memory_address[7];
  assign write_symbol = memory_address[6:3];
  assign write_trp = memory_address[2];
  assign write_slot = memory_data[43:28];
  assign new_slot = ~half_valid[write_half] | (half_slot[write_half] != write_slot);

  assign half_mask = new_slot ? '0 : written_mask[write_half];
  assign symbol_bit = 16'd1 << write_symbol;
  assign mask_next[0] = half_mask[0] | (write_trp ? 16'd0 : symbol_bit);
  assign mask_next[1] = half_mask[1] | (write_trp ? symbol_bit : 16'd0);

  assign flag_enable = status_write | reset;

  clock_gate u_flag_gate (
    .clk(clock),
    .enable(flag_enable),
    .test_enable(scan_enable),
    .gated_clk(flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (reset) begin
      half_valid <= 2'b00;
      half_slot <= '0;
      written_mask <= '0;
    end else begin
      half_valid[write_half] <= 1'b1;
      half_slot[write_half] <= write_slot;
      written_mask[write_half] <= mask_next;
    end
  end

endmodule
