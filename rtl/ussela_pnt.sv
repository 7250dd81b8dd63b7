// Ussela-PNT top level. The tone stream from the ingress feeds both symbol
// writers and both correlators, each TRP's tracker filters its layer's totals,
// and the deriver queues taps for the equalizer, which drains the buffered
// symbols into the egress. The register port runs on reg_clk, which the clock
// mux replaces with core_clk in test mode.
module ussela_pnt
  import ussela_pnt_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // tone input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_tone0,
  input  logic [31:0] in_tone1,
  input  logic [10:0] in_index,
  input  logic        in_sym_first,
  input  logic        in_slot_first,
  input  logic        in_burst_end,

  // tone output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_tone0,
  output logic [31:0] out_tone1,
  output logic [10:0] out_index,
  output logic        out_sym_first,
  output logic        out_slot_first,
  output logic        out_burst_end,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  // the scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic                         core_reset;
  logic                         register_clock;
  logic                         register_reset;

  // symbol stream
  logic                         stream_valid;
  logic                         stream_has_tone;
  logic                         stream_first;
  logic                         stream_end;
  logic [10:0]                  stream_index;
  logic [31:0]                  stream_tone0;
  logic [31:0]                  stream_tone1;
  symbol_tag_t                  stream_tag;

  // ingress status
  logic                         slot_start;
  logic                         index_error;
  logic                         marker_error;
  logic                         short_symbol;
  logic [19:0]                  position;
  logic                         buffer_free;
  logic [1:0]                   buffer_free_index;

  // buffers, by layer and buffer
  logic [LAYERS-1:0][2:0]       write_enable;
  logic [LAYERS-1:0][7:0]       write_address;
  logic [255:0]                 write_data [LAYERS];
  logic [LAYERS-1:0][2:0]       read_enable;
  logic [LAYERS-1:0][7:0]       read_address;
  logic [LAYERS-1:0][2:0][255:0] read_data;
  logic [LAYERS-1:0][2:0]       buffer_enable;
  logic [LAYERS-1:0][2:0][7:0]  buffer_address;

  // totals, by layer
  logic [LAYERS-1:0]            totals_valid;
  logic [LAYERS-1:0]            totals_ready;
  totals_t [LAYERS-1:0]         totals;
  symbol_tag_t [LAYERS-1:0]     totals_tag;
  logic [LAYERS-1:0]            totals_pending;

  // tap sets and tap store writes, by TRP
  logic [LAYERS-1:0]            taps_valid;
  logic [LAYERS-1:0]            taps_ready;
  tracked_taps_t [LAYERS-1:0]   taps;
  symbol_tag_t [LAYERS-1:0]     taps_tag;
  logic [LAYERS-1:0]            store_valid;
  logic [LAYERS-1:0]            store_ready;
  logic [LAYERS-1:0][7:0]       store_address;
  logic [LAYERS-1:0][63:0]      store_data;

  // arithmetic engine, clients 0 and 1 the trackers and 2 the deriver
  localparam int CLIENTS = 3;
  localparam int DERIVER = 2;
  logic [CLIENTS-1:0]           engine_request;
  logic [CLIENTS-1:0]           engine_grant;
  logic [CLIENTS-1:0]           engine_issue;
  engine_operation_t [CLIENTS-1:0] engine_operation;
  logic                         engine_accepting;
  logic                         result_valid;
  logic [5:0]                   result_destination;
  logic signed [37:0]           result;
  logic                         inverse_valid;
  logic [5:0]                   inverse_destination;
  logic [16:0]                  inverse_mantissa;
  logic [4:0]                   inverse_exponent;

  // tap queue
  logic                         queue_valid;
  logic                         queue_ready;
  layer_taps_t [LAYERS-1:0]     queue_taps;
  symbol_tag_t                  queue_tag;

  // beats
  logic                         beat_valid;
  logic                         beat_ready;
  logic [31:0]                  beat_tone0;
  logic [31:0]                  beat_tone1;
  logic [10:0]                  beat_index;
  logic                         beat_sym_first;
  logic                         beat_slot_first;
  logic                         beat_burst_end;
  logic [5:0]                   beat_age;

  // configuration
  layer_config_t [LAYERS-1:0]   layer_config;
  trp_config_t [LAYERS-1:0]     trp_config;
  logic                         config_taken;

  // register path
  logic                         request_level;
  logic                         request_write;
  logic [11:0]                  request_address;
  logic [31:0]                  request_wdata;
  logic                         acknowledge_level;
  logic [31:0]                  register_read_data;
  logic                         history_read;
  logic [7:0]                   history_address;
  logic                         history_done;
  logic [63:0]                  history_data;
  logic [1:0]                   half_valid;
  logic [1:0][15:0]             half_slot;
  logic [1:0][1:0][15:0]        written_mask;

  // The flow stitches the chains and replaces this tie with the chain ends,
  // each still held low outside test mode.
  assign scan_out = {8{test_mode}} & 8'h00;

  // clocks and resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_n(core_rst_n),
    .reset(core_reset)
  );

  clock_mux u_register_clock_mux (
    .test_mode(test_mode),
    .functional_clock(reg_clk),
    .test_clock(core_clk),
    .clock(register_clock)
  );

  reset_sync u_register_reset_sync (
    .clk(register_clock),
    .test_mode(test_mode),
    .reset_n(reg_rst_n),
    .reset(register_reset)
  );

  // ingress
  tone_ingress u_ingress (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_tone0(in_tone0),
    .in_tone1(in_tone1),
    .in_index(in_index),
    .in_sym_first(in_sym_first),
    .in_slot_first(in_slot_first),
    .in_burst_end(in_burst_end),
    .buffer_free(buffer_free),
    .buffer_free_index(buffer_free_index),
    .totals_pending(totals_pending),
    .stream_valid(stream_valid),
    .stream_has_tone(stream_has_tone),
    .stream_first(stream_first),
    .stream_end(stream_end),
    .stream_index(stream_index),
    .stream_tone0(stream_tone0),
    .stream_tone1(stream_tone1),
    .stream_tag(stream_tag),
    .slot_start(slot_start),
    .index_error(index_error),
    .marker_error(marker_error),
    .short_symbol(short_symbol),
    .position(position)
  );

  // per layer, writer, correlator and tracker
  for (genvar l = 0; l < LAYERS; l++) begin : layer
    symbol_writer #(
      .LAYER(l)
    ) u_writer (
      .clock(core_clk),
      .reset(core_reset),
      .scan_enable(scan_en),
      .stream_valid(stream_valid),
      .stream_has_tone(stream_has_tone),
      .stream_end(stream_end),
      .stream_index(stream_index),
      .stream_tone0(stream_tone0),
      .stream_tone1(stream_tone1),
      .stream_tag(stream_tag),
      .write_enable(write_enable[l]),
      .write_address(write_address[l]),
      .write_data(write_data[l])
    );

    cluster_correlator #(
      .LAYER(l)
    ) u_correlator (
      .clock(core_clk),
      .reset(core_reset),
      .scan_enable(scan_en),
      .stream_valid(stream_valid),
      .stream_has_tone(stream_has_tone),
      .stream_first(stream_first),
      .stream_end(stream_end),
      .stream_index(stream_index),
      .stream_tone0(stream_tone0),
      .stream_tone1(stream_tone1),
      .stream_tag(stream_tag),
      .layer_config(layer_config[l]),
      .totals_valid(totals_valid[l]),
      .totals_ready(totals_ready[l]),
      .totals(totals[l]),
      .totals_tag(totals_tag[l]),
      .totals_pending(totals_pending[l])
    );

    kalman_tracker #(
      .TRP(l)
    ) u_tracker (
      .clock(core_clk),
      .reset(core_reset),
      .scan_enable(scan_en),
      .totals_valid(totals_valid[l]),
      .totals_ready(totals_ready[l]),
      .totals(totals[l]),
      .totals_tag(totals_tag[l]),
      .trp_config(trp_config[l]),
      .taps_valid(taps_valid[l]),
      .taps_ready(taps_ready[l]),
      .taps(taps[l]),
      .taps_tag(taps_tag[l]),
      .store_valid(store_valid[l]),
      .store_ready(store_ready[l]),
      .store_address(store_address[l]),
      .store_data(store_data[l]),
      .engine_request(engine_request[l]),
      .engine_grant(engine_grant[l]),
      .engine_issue(engine_issue[l]),
      .engine_operation(engine_operation[l]),
      .engine_accepting(engine_accepting),
      .result_valid(result_valid),
      .result_destination(result_destination),
      .result(result),
      .inverse_valid(inverse_valid),
      .inverse_destination(inverse_destination),
      .inverse_mantissa(inverse_mantissa),
      .inverse_exponent(inverse_exponent)
    );

    // buffer sides combined, the writer's address while it writes
    for (genvar b = 0; b < BUFFERS; b++) begin : buffer
      assign buffer_enable[l][b] = write_enable[l][b] | read_enable[l][b];
      assign buffer_address[l][b] = write_enable[l][b] ? write_address[l] : read_address[l];
    end
  end

  // symbol buffers, named by layer and buffer for the floorplan
  sram_256x256 u_layer0_buffer0 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .ce_in(buffer_enable[0][0]),
    .we_in(write_enable[0][0]),
    .addr_in(buffer_address[0][0]),
    .wd_in(write_data[0]),
    .rd_out(read_data[0][0])
  );

  sram_256x256 u_layer0_buffer1 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .ce_in(buffer_enable[0][1]),
    .we_in(write_enable[0][1]),
    .addr_in(buffer_address[0][1]),
    .wd_in(write_data[0]),
    .rd_out(read_data[0][1])
  );

  sram_256x256 u_layer0_buffer2 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .ce_in(buffer_enable[0][2]),
    .we_in(write_enable[0][2]),
    .addr_in(buffer_address[0][2]),
    .wd_in(write_data[0]),
    .rd_out(read_data[0][2])
  );

  sram_256x256 u_layer1_buffer0 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .ce_in(buffer_enable[1][0]),
    .we_in(write_enable[1][0]),
    .addr_in(buffer_address[1][0]),
    .wd_in(write_data[1]),
    .rd_out(read_data[1][0])
  );

  sram_256x256 u_layer1_buffer1 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .ce_in(buffer_enable[1][1]),
    .we_in(write_enable[1][1]),
    .addr_in(buffer_address[1][1]),
    .wd_in(write_data[1]),
    .rd_out(read_data[1][1])
  );

  sram_256x256 u_layer1_buffer2 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .ce_in(buffer_enable[1][2]),
    .we_in(write_enable[1][2]),
    .addr_in(buffer_address[1][2]),
    .wd_in(write_data[1]),
    .rd_out(read_data[1][2])
  );

  // taps
  tap_deriver u_deriver (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .taps_valid(taps_valid),
    .taps_ready(taps_ready),
    .taps(taps),
    .taps_tag(taps_tag),
    .layer_config(layer_config),
    .config_taken(config_taken),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_taps(queue_taps),
    .queue_tag(queue_tag),
    .engine_request(engine_request[DERIVER]),
    .engine_grant(engine_grant[DERIVER]),
    .engine_issue(engine_issue[DERIVER]),
    .engine_operation(engine_operation[DERIVER]),
    .engine_accepting(engine_accepting),
    .result_valid(result_valid),
    .result_destination(result_destination),
    .result(result),
    .inverse_valid(inverse_valid),
    .inverse_destination(inverse_destination),
    .inverse_mantissa(inverse_mantissa),
    .inverse_exponent(inverse_exponent)
  );

  arithmetic_engine #(
    .CLIENTS(CLIENTS)
  ) u_engine (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .request(engine_request),
    .grant(engine_grant),
    .issue(engine_issue),
    .operation_in(engine_operation),
    .accepting(engine_accepting),
    .result_valid(result_valid),
    .result_destination(result_destination),
    .result(result),
    .inverse_valid(inverse_valid),
    .inverse_destination(inverse_destination),
    .inverse_mantissa(inverse_mantissa),
    .inverse_exponent(inverse_exponent)
  );

  tap_store u_tap_store (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .store_valid(store_valid),
    .store_ready(store_ready),
    .store_address(store_address),
    .store_data(store_data),
    .history_read(history_read),
    .history_address(history_address),
    .history_done(history_done),
    .history_data(history_data),
    .half_valid(half_valid),
    .half_slot(half_slot),
    .written_mask(written_mask)
  );

  // equalizer and egress
  deconv_equalizer #(
    .LANES(LANES)
  ) u_equalizer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_taps(queue_taps),
    .queue_tag(queue_tag),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_tone0(beat_tone0),
    .beat_tone1(beat_tone1),
    .beat_index(beat_index),
    .beat_sym_first(beat_sym_first),
    .beat_slot_first(beat_slot_first),
    .beat_burst_end(beat_burst_end),
    .beat_age(beat_age),
    .buffer_free(buffer_free),
    .buffer_free_index(buffer_free_index)
  );

  tone_egress u_egress (
    .clk(core_clk),
    .reset(core_reset),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_tone0(beat_tone0),
    .beat_tone1(beat_tone1),
    .beat_index(beat_index),
    .beat_sym_first(beat_sym_first),
    .beat_slot_first(beat_slot_first),
    .beat_burst_end(beat_burst_end),
    .beat_age(beat_age),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_tone0(out_tone0),
    .out_tone1(out_tone1),
    .out_index(out_index),
    .out_sym_first(out_sym_first),
    .out_slot_first(out_slot_first),
    .out_burst_end(out_burst_end)
  );

  // register path
  csr_bridge u_bridge (
    .clock(register_clock),
    .reset(register_reset),
    .scan_enable(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(register_read_data)
  );

  csr_registers u_registers (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(register_read_data),
    .symbol_start(stream_first),
    .slot_start(slot_start),
    .index_error(index_error),
    .marker_error(marker_error),
    .short_symbol(short_symbol),
    .position(position),
    .config_taken(config_taken),
    .history_read(history_read),
    .history_address(history_address),
    .history_done(history_done),
    .history_data(history_data),
    .half_valid(half_valid),
    .half_slot(half_slot),
    .written_mask(written_mask),
    .layer_config(layer_config),
    .trp_config(trp_config)
  );

endmodule
