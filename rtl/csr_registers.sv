// Register file on core_clk. Each rising request level from the front end
// runs one access, and the acknowledge level stays high until the request
// falls. Configuration is written into a staging bank, and a commit copies it
// into the active bank at a slot start, once the previous bank has reached the
// tap deriver. Tap history reads go through the tap store. A seventeenth
// symbol in a slot sets the sticky history_overrun bit one cycle after the
// ingress registers its start, from register outputs alone.
module csr_registers
  import ussela_pnt_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  // register request from the front end
  input  logic                   request_level,
  input  logic                   request_write,
  input  logic [11:0]            request_address,
  // no register holds bit 31
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   acknowledge_level,
  output logic [31:0]            read_data,

  // ingress events
  input  logic                   symbol_start,
  input  logic                   slot_start,
  input  logic                   index_error,
  input  logic                   marker_error,
  input  logic                   short_symbol,
  input  logic [19:0]            position,

  // deriver
  input  logic                   config_taken,

  // tap history
  output logic                   history_read,
  output logic [7:0]             history_address,
  input  logic                   history_done,
  input  logic [63:0]            history_data,
  input  logic [1:0]             half_valid,
  input  logic [1:0][15:0]       half_slot,
  input  logic [1:0][1:0][15:0]  written_mask,

  // active bank
  output layer_config_t [1:0]    layer_config,
  output trp_config_t [1:0]      trp_config
);

  localparam logic [31:0] IDENTIFICATION = 32'h504E_5402;

  // tap m, tap p, CPE tap
  localparam logic [71:0] PROCESS_NOISE_RESET = {24'd256, 24'd256, 24'd4096};
  localparam logic [71:0] OBSERVATION_NOISE_RESET = {24'd4096, 24'd4096, 24'd1024};
  localparam logic [143:0] TRP_RESET = {PROCESS_NOISE_RESET, OBSERVATION_NOISE_RESET};

  // first start, spacing, count, length, seed, amplitude
  function automatic layer_config_t layer_reset_value(input int layer);
    return {11'd6, 11'd48, 8'd33, 4'd4, 31'(layer + 1), 16'd4096};
  endfunction

  logic                 request_synced;
  logic                 access_start;
  logic                 access_done;
  logic                 register_write;
  logic                 history_low_read;
  logic                 read_load;
  logic [31:0]          register_value;
  logic [31:0]          status_value;

  logic                 layer_index;
  logic                 trp_index;
  logic [1:0]           tap_index;
  logic [2:0]           noise_index;
  logic                 layer_block;
  logic                 process_block;
  logic                 observation_block;
  logic                 history_block;

  logic [1:0][10:0]     staging_first_start;
  logic [1:0][10:0]     staging_spacing;
  logic [1:0][7:0]      staging_count;
  logic [1:0][3:0]      staging_length;
  logic [1:0][30:0]     staging_seed;
  logic [1:0][15:0]     staging_amplitude;
  logic [5:0][23:0]     staging_process_noise;
  logic [5:0][23:0]     staging_observation_noise;
  layer_config_t [1:0]  staging_layer;
  trp_config_t [1:0]    staging_trp;
  layer_config_t [1:0]  active_layer;
  trp_config_t [1:0]    active_trp;

  logic                 commit_write;
  logic                 status_write;
  logic                 load;
  logic                 commit_pending;
  logic                 settled;
  logic [2:0]           slots_outstanding;
  logic                 core_reset_seen;
  logic                 index_error_seen;
  logic                 marker_error_seen;
  logic                 short_symbol_seen;
  logic                 symbol_fifteen;
  logic                 history_overrun;
  logic                 history_overrun_seen;

  logic                 staging_enable;
  logic                 staging_clock;
  logic                 active_enable;
  logic                 active_clock;
  logic                 read_enable;
  logic                 read_clock;

  // request crossing
  sync_2ff u_request_sync (
    .clk(clock),
    .data_in(request_level),
    .data_out(request_synced)
  );

  // address decode
  assign layer_index = request_address[3];
  assign trp_index = request_address[2];
  assign tap_index = request_address[1:0];
  assign noise_index = trp_index ? 3'(tap_index) + 3'd3 : 3'(tap_index);
  assign layer_block = (request_address[11:4] == 8'h01) && (request_address[2:0] <= 3'd5);
  assign process_block = (request_address[11:3] == 9'h004) && (tap_index != 2'd3);
  assign observation_block = (request_address[11:3] == 9'h006) && (tap_index != 2'd3);
  assign history_block = request_address[11:9] == 3'b001;

  // access sequencing
  assign access_start = request_synced & ~acknowledge_level & ~history_read & ~reset;
  assign register_write = access_start & request_write;
  assign history_low_read = access_start & ~request_write & history_block & ~request_address[0];
  assign access_done = (access_start & ~history_low_read) | (history_read & history_done & ~reset);
  assign read_load = (access_start & ~request_write & ~history_low_read) | (history_read & history_done & ~reset);

  // The acknowledge has no reset of its own. It follows the request through a
  // core reset, so an access acknowledged just before the reset still
  // completes at the port, and it is low once the front end drops the request.
  always_ff @(posedge clock) begin
    if (~request_synced) begin
      acknowledge_level <= 1'b0;
    end else if (access_done) begin
      acknowledge_level <= 1'b1;
    end
  end

  // tap store read
  always_ff @(posedge clock) begin
    if (reset) begin
      history_read <= 1'b0;
      history_address <= 8'd0;
    end else if (history_low_read) begin
      history_read <= 1'b1;
      history_address <= request_address[8:1];
    end else if (history_done) begin
      history_read <= 1'b0;
    end
  end

  // The read data register has no reset, and its gate stays closed in reset,
  // so a read acknowledged just before a core reset returns its own data.
  assign read_enable = read_load;

  clock_gate u_read_gate (
    .clk(clock),
    .enable(read_enable),
    .test_enable(scan_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (history_read) begin
      read_data <= history_data[31:0];
    end else begin
      read_data <= register_value;
    end
  end

  // read multiplexer
  assign status_value = {25'd0, history_overrun_seen, short_symbol_seen, marker_error_seen, index_error_seen, core_reset_seen, settled, commit_pending};

  always_comb begin
    register_value = 32'd0;
    if (layer_block) begin
      case (request_address[2:0])
        3'd0: register_value = 32'(staging_first_start[layer_index]);
        3'd1: register_value = 32'(staging_spacing[layer_index]);
        3'd2: register_value = 32'(staging_count[layer_index]);
        3'd3: register_value = 32'(staging_length[layer_index]);
        3'd4: register_value = 32'(staging_seed[layer_index]);
        default: register_value = 32'(staging_amplitude[layer_index]);
      endcase
    end else if (process_block) begin
      register_value = 32'(staging_process_noise[noise_index]);
    end else if (observation_block) begin
      register_value = 32'(staging_observation_noise[noise_index]);
    end else if (history_block) begin
      register_value = history_data[63:32];
    end else begin
      case (request_address)
        12'h000: register_value = IDENTIFICATION;
        12'h002: register_value = status_value;
        12'h003: register_value = {12'd0, position};
        12'h040: register_value = {half_slot[0], 15'd0, half_valid[0]};
        12'h041: register_value = {half_slot[1], 15'd0, half_valid[1]};
        12'h042: register_value = {written_mask[0][1], written_mask[0][0]};
        12'h043: register_value = {written_mask[1][1], written_mask[1][0]};
        default: register_value = 32'd0;
      endcase
    end
  end

  // staging bank
  assign staging_enable = (register_write & (layer_block | process_block | observation_block)) | reset;

  clock_gate u_staging_gate (
    .clk(clock),
    .enable(staging_enable),
    .test_enable(scan_enable),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (reset) begin
      for (int l = 0; l < LAYERS; l++) begin
        staging_first_start[l] <= 11'd6;
        staging_spacing[l] <= 11'd48;
        staging_count[l] <= 8'd33;
        staging_length[l] <= 4'd4;
        staging_seed[l] <= 31'(l + 1);
        staging_amplitude[l] <= 16'd4096;
      end
      staging_process_noise <= {2{PROCESS_NOISE_RESET}};
      staging_observation_noise <= {2{OBSERVATION_NOISE_RESET}};
    end else if (register_write) begin
      if (layer_block) begin
        case (request_address[2:0])
          3'd0: staging_first_start[layer_index] <= request_wdata[10:0];
          3'd1: staging_spacing[layer_index] <= request_wdata[10:0];
          3'd2: staging_count[layer_index] <= request_wdata[7:0];
          3'd3: staging_length[layer_index] <= request_wdata[3:0];
          3'd4: staging_seed[layer_index] <= request_wdata[30:0];
          default: staging_amplitude[layer_index] <= request_wdata[15:0];
        endcase
      end
      if (process_block) begin
        staging_process_noise[noise_index] <= request_wdata[23:0];
      end
      if (observation_block) begin
        staging_observation_noise[noise_index] <= request_wdata[23:0];
      end
    end
  end

  for (genvar l = 0; l < LAYERS; l++) begin : bank
    assign staging_layer[l] = {staging_first_start[l], staging_spacing[l], staging_count[l], staging_length[l], staging_seed[l], staging_amplitude[l]};
    assign staging_trp[l] = {staging_process_noise[3*l+2], staging_process_noise[3*l+1], staging_process_noise[3*l],
                             staging_observation_noise[3*l+2], staging_observation_noise[3*l+1], staging_observation_noise[3*l]};
  end

  // Commit. The load happens at the edge that ends the slot_start cycle, so
  // it sees the staging bank and the pending flag as they were before a write
  // in that same cycle.
  assign commit_write = register_write & (request_address == 12'h001) & request_wdata[0];
  assign load = slot_start & commit_pending & settled;

  // Slot starts that the deriver has not yet reached. The active bank may
  // change only when none are left, because the later stages load their
  // copies from it when the slot's first symbol reaches them.
  assign settled = (slots_outstanding == 3'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      commit_pending <= 1'b0;
      slots_outstanding <= 3'd0;
    end else begin
      commit_pending <= commit_write | (commit_pending & ~load);
      if (slot_start & ~config_taken) begin
        slots_outstanding <= slots_outstanding + 3'd1;
      end else if (config_taken & ~slot_start) begin
        slots_outstanding <= slots_outstanding - 3'd1;
      end
    end
  end

  // active bank
  assign active_enable = load | reset;

  clock_gate u_active_gate (
    .clk(clock),
    .enable(active_enable),
    .test_enable(scan_enable),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      for (int l = 0; l < LAYERS; l++) begin
        active_layer[l] <= layer_reset_value(l);
        active_trp[l] <= TRP_RESET;
      end
    end else begin
      active_layer <= staging_layer;
      active_trp <= staging_trp;
    end
  end

  assign layer_config = active_layer;
  assign trp_config = active_trp;

  // sticky status, an event in the cycle of a clear wins
  assign status_write = register_write & (request_address == 12'h002);

  always_ff @(posedge clock) begin
    if (reset) begin
      core_reset_seen <= 1'b1;
      index_error_seen <= 1'b0;
      marker_error_seen <= 1'b0;
      short_symbol_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_reset_seen & ~(status_write & request_wdata[2]);
      index_error_seen <= index_error | (index_error_seen & ~(status_write & request_wdata[3]));
      marker_error_seen <= marker_error | (marker_error_seen & ~(status_write & request_wdata[4]));
      short_symbol_seen <= short_symbol | (short_symbol_seen & ~(status_write & request_wdata[5]));
    end
  end

  // A symbol that starts after symbol 15 without a slot start wraps to
  // symbol 0 and overwrites the slot's first tap history entry. The event is
  // taken from registers one cycle after the start, so that no gate loads
  // the ingress's start logic. The symbol number needs no reset, because
  // POSITION is reset to symbol 0.
  always_ff @(posedge clock) begin
    symbol_fifteen <= position[19:16] == 4'd15;
  end

  assign history_overrun = symbol_start & ~slot_start & symbol_fifteen;

  always_ff @(posedge clock) begin
    if (reset) begin
      history_overrun_seen <= 1'b0;
    end else begin
      history_overrun_seen <= history_overrun | (history_overrun_seen & ~(status_write & request_wdata[6]));
    end
  end

endmodule
