// Deconvolution equalizer: tap queue, buffer reads, tone windows, lanes and
// output pairing.
//
// When idle, the equalizer takes the oldest queue entry and drains that
// entry's buffer with its taps. In every step it reads the word that holds
// tone k+1 of both layers, takes the tone into the windows in the cycle after
// the read, and passes tone k with its neighbours to the lanes, one lane per
// layer or one lane for both layers in two cycles. The pipeline advances only
// while beat_ready is high, and the read for a capture is issued in every
// cycle that may precede it, so a read lost to a stall is issued again.
module deconv_equalizer
  import ussela_pnt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_enable,

  input  logic                                  queue_valid,
  output logic                                  queue_ready,
  input  layer_taps_t [LAYERS-1:0]              queue_taps,
  input  symbol_tag_t                           queue_tag,

  output logic [LAYERS-1:0][BUFFERS-1:0]        read_enable,
  output logic [LAYERS-1:0][7:0]                read_address,
  input  logic [LAYERS-1:0][BUFFERS-1:0][255:0] read_data,

  output logic                                  buffer_free,
  output logic [1:0]                            buffer_free_index,

  output logic                                  beat_valid,
  input  logic                                  beat_ready,
  output logic [31:0]                           beat_tone0,
  output logic [31:0]                           beat_tone1,
  output logic [10:0]                           beat_index,
  output logic                                  beat_sym_first,
  output logic                                  beat_slot_first,
  output logic                                  beat_burst_end,
  output logic [5:0]                            beat_age
);

  localparam int LANE_STAGES = 3;

  // Tap queue
  layer_taps_t [1:0][LAYERS-1:0] entry_taps;
  logic [1:0][1:0]               entry_buffer;
  logic [1:0]                    entry_slot_first;
  logic [1:0]                    entry_burst_end;
  logic [1:0][10:0]              entry_last_index;
  logic                          queue_write;
  logic                          queue_read;
  logic [1:0]                    queue_count;
  logic                          queue_push;
  logic                          start;
  logic                          draining;

  // Tag fields that only other units use
  logic unused_tag;

  assign unused_tag = ^{queue_tag.restart, queue_tag.symbol, queue_tag.slot};

  assign queue_ready = queue_count != 2'd2;
  assign queue_push = queue_valid & queue_ready;
  assign start = ~draining & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end
    else begin
      if (queue_push)
        queue_write <= ~queue_write;
      if (start)
        queue_read <= ~queue_read;
      queue_count <= queue_count + 2'(queue_push) - 2'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      entry_taps[queue_write] <= queue_taps;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_buffer <= '0;
      entry_slot_first <= '0;
      entry_burst_end <= '0;
      entry_last_index <= '0;
    end
    else if (queue_push) begin
      entry_buffer[queue_write] <= queue_tag.buffer;
      entry_slot_first[queue_write] <= queue_tag.slot_first;
      entry_burst_end[queue_write] <= queue_tag.burst_end;
      entry_last_index[queue_write] <= queue_tag.last_index;
    end
  end

  // Symbol being drained
  layer_taps_t [LAYERS-1:0] drain_taps;
  logic [BUFFERS-1:0]       drain_buffer_select;
  logic [1:0]               drain_buffer;
  logic                     drain_slot_first;
  logic                     drain_burst_end;
  logic [10:0]              drain_last_index;
  logic [10:0]              drain_end;

  always_ff @(posedge clk) begin
    if (start)
      drain_taps <= entry_taps[queue_read];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_buffer_select <= '0;
      drain_buffer <= 2'd0;
      drain_slot_first <= 1'b0;
      drain_burst_end <= 1'b0;
      drain_last_index <= 11'd0;
      drain_end <= 11'd1;
    end
    else if (start) begin
      drain_buffer_select <= BUFFERS'(1) << entry_buffer[queue_read];
      drain_buffer <= entry_buffer[queue_read];
      drain_slot_first <= entry_slot_first[queue_read];
      drain_burst_end <= entry_burst_end[queue_read];
      drain_last_index <= entry_last_index[queue_read];
      drain_end <= entry_last_index[queue_read] + 11'd1;
    end
  end

  // Steps, every cycle with two lanes and every second cycle with one
  logic phase;
  logic step;
  logic capture_follows;

  if (LANES == 2) begin : two_lanes
    assign step = beat_ready;
    assign capture_follows = 1'b1;
  end
  else begin : one_lane
    assign step = beat_ready & phase;
    assign capture_follows = phase ^ beat_ready;
  end

  always_ff @(posedge clk) begin
    if (reset)
      phase <= 1'b1;
    else if (start)
      phase <= 1'b1;
    else if (draining & beat_ready)
      phase <= ~phase;
  end

  // Next tone to read, 0 to last index + 1. The step past the last tone reads
  // nothing and takes a zero into the windows.
  logic        next_valid;
  logic [10:0] next_tone;
  logic        next_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_tone <= 11'd0;
      next_final <= 1'b0;
    end
    else if (start) begin
      next_valid <= 1'b1;
      next_tone <= 11'd0;
      next_final <= 1'b0;
    end
    else if (step & next_valid) begin
      next_valid <= ~next_final;
      next_tone <= next_tone + 11'd1;
      next_final <= next_tone + 11'd1 == drain_end;
    end
  end

  // Tone to capture at the next step, read in the cycle before it
  logic                          capture_valid;
  logic [10:0]                   capture_tone;
  logic                          capture_inside;
  logic                          capture_first;
  logic                          capture_final;
  logic                          capture_last_read;
  logic [BUFFERS-1:0][7:0]       capture_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_tone <= 11'd0;
      capture_inside <= 1'b0;
      capture_first <= 1'b0;
      capture_final <= 1'b0;
      capture_last_read <= 1'b0;
      capture_select <= '0;
    end
    else if (step) begin
      capture_valid <= next_valid;
      capture_tone <= next_tone;
      capture_inside <= next_valid & ~next_final;
      capture_first <= next_tone == 11'd0;
      capture_final <= next_final;
      capture_last_read <= next_tone == drain_last_index;
      for (int b = 0; b < BUFFERS; b++)
        capture_select[b] <= {8{drain_buffer_select[b] & next_valid & ~next_final}} & (8'd1 << next_tone[2:0]);
    end
  end

  // Buffer reads
  logic       read_on;
  logic [7:0] read_word;

  assign read_on = capture_follows & (step ? next_valid & ~next_final : capture_inside);
  assign read_word = step ? next_tone[10:3] : capture_tone[10:3];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : reads
    assign read_enable[layer] = {BUFFERS{read_on}} & drain_buffer_select;
    assign read_address[layer] = read_word;
  end

  always_ff @(posedge clk) begin
    if (reset)
      buffer_free <= 1'b0;
    else
      buffer_free <= step & capture_valid & capture_last_read;
  end

  assign buffer_free_index = drain_buffer;

  // Tone windows
  logic [LAYERS-1:0][31:0] selected;
  logic [LAYERS-1:0][31:0] window_previous;
  logic [LAYERS-1:0][31:0] window_current;
  logic [LAYERS-1:0][31:0] window_next;
  logic                    window_valid;
  logic [10:0]             window_index;
  logic                    window_first;
  logic                    window_last;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : select_tone
    logic [BUFFERS * 8 - 1:0][31:0] candidate;
    logic [31:0]                    tone_word;

    for (genvar b = 0; b < BUFFERS; b++) begin : buffer
      for (genvar t = 0; t < 8; t++) begin : tone
        assign candidate[8 * b + t] = {32{capture_select[b][t]}} & read_data[layer][b][32 * t +: 32];
      end
    end

    always_comb begin
      tone_word = '0;
      for (int i = 0; i < BUFFERS * 8; i++)
        tone_word = tone_word | candidate[i];
    end

    assign selected[layer] = tone_word;
  end

  if (LANES == 2) begin : shift_windows
    always_ff @(posedge clk) begin
      if (step & capture_valid) begin
        window_previous <= window_current;
        window_next <= selected;
        if (capture_first)
          window_current <= '0;
        else
          window_current <= window_next;
      end
    end
  end
  else begin : swap_windows
    // The lane always takes window 0, so the two windows swap at every advance
    // and window 0 holds layer 0 in the cycle after a step
    always_ff @(posedge clk) begin
      if (step & capture_valid) begin
        window_previous <= {window_current[0], window_current[1]};
        window_next <= selected;
        if (capture_first)
          window_current <= '0;
        else
          window_current <= {window_next[0], window_next[1]};
      end
      else if (draining & beat_ready) begin
        window_previous <= {window_previous[0], window_previous[1]};
        window_current <= {window_current[0], window_current[1]};
        window_next <= {window_next[0], window_next[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_index <= 11'd0;
      window_first <= 1'b0;
      window_last <= 1'b0;
    end
    else if (step) begin
      window_valid <= capture_valid & ~capture_first;
      window_index <= capture_tone - 11'd1;
      window_first <= capture_tone == 11'd1;
      window_last <= capture_final;
    end
  end

  // Lanes, clocked only while draining and advancing. Reset opens the gate, so
  // that the lanes' valid flags clear.
  logic                   lane_enable;
  logic [LANES-1:0]       lane_clock;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_tone;

  assign lane_enable = (draining & beat_ready) | reset;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    layer_taps_t lane_taps;
    logic [31:0] lane_previous;
    logic [31:0] lane_current;
    logic [31:0] lane_next;

    // The lane registers its tap digits one cycle ahead of the tones, so with
    // one lane it is given the taps of the layer that it takes next
    if (LANES == 2) begin : own_layer
      assign lane_taps = drain_taps[lane];
      assign lane_previous = window_previous[lane];
      assign lane_current = window_current[lane];
      assign lane_next = window_next[lane];
    end
    else begin : both_layers
      assign lane_taps = drain_taps[~phase];
      assign lane_previous = window_previous[0];
      assign lane_current = window_current[0];
      assign lane_next = window_next[0];
    end

    clock_gate gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_enable),
      .gated_clk   (lane_clock[lane])
    );

    equalizer_lane lane_unit (
      .clk           (lane_clock[lane]),
      .reset         (reset),
      .in_valid      (window_valid),
      .taps          (lane_taps),
      .tone_previous (lane_previous),
      .tone_current  (lane_current),
      .tone_next     (lane_next),
      .out_valid     (lane_valid[lane]),
      .out_tone      (lane_tone[lane])
    );
  end

  // Tone index and markers beside the lanes
  logic [LANE_STAGES-1:0][10:0] side_index;
  logic [LANE_STAGES-1:0]       side_first;
  logic [LANE_STAGES-1:0]       side_last;
  logic [LANE_STAGES-1:0]       side_layer;

  always_ff @(posedge lane_clock[0]) begin
    if (reset) begin
      side_index <= '0;
      side_first <= '0;
      side_last <= '0;
      side_layer <= '0;
    end
    else begin
      side_index <= {side_index[LANE_STAGES-2:0], window_index};
      side_first <= {side_first[LANE_STAGES-2:0], window_first};
      side_last <= {side_last[LANE_STAGES-2:0], window_last};
      side_layer <= {side_layer[LANE_STAGES-2:0], phase};
    end
  end

  // Output pairing
  logic beat_last;

  if (LANES == 2) begin : pair_lanes
    // The layer bit only matters with one lane
    logic unused_layer;

    assign unused_layer = ^side_layer;
    assign beat_valid = lane_valid[0] & lane_valid[1];
    assign beat_tone0 = lane_tone[0];
    assign beat_tone1 = lane_tone[1];
  end
  else begin : pair_cycles
    logic [31:0] first_layer_tone;

    always_ff @(posedge lane_clock[0]) begin
      if (lane_valid[0] & ~side_layer[LANE_STAGES-1])
        first_layer_tone <= lane_tone[0];
    end

    assign beat_valid = lane_valid[0] & side_layer[LANE_STAGES-1];
    assign beat_tone0 = first_layer_tone;
    assign beat_tone1 = lane_tone[0];
  end

  assign beat_index = side_index[LANE_STAGES-1];
  assign beat_sym_first = side_first[LANE_STAGES-1];
  assign beat_slot_first = side_first[LANE_STAGES-1] & drain_slot_first;
  assign beat_burst_end = side_first[LANE_STAGES-1] & drain_burst_end;
  assign beat_last = side_last[LANE_STAGES-1];

  always_ff @(posedge clk) begin
    if (reset)
      draining <= 1'b0;
    else if (start)
      draining <= 1'b1;
    else if (beat_valid & beat_ready & beat_last)
      draining <= 1'b0;
  end

  // Read time of each tone, for the latency check at the output port
  logic [5:0] cycle;
  logic [5:0] next_read_time;
  logic [5:0] current_read_time;
  logic [LANE_STAGES-1:0][5:0] side_read_time;

  always_ff @(posedge clk) begin
    if (reset)
      cycle <= 6'd0;
    else
      cycle <= cycle + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_read_time <= 6'd0;
      current_read_time <= 6'd0;
    end
    else if (step & capture_valid) begin
      next_read_time <= cycle - 6'd1;
      current_read_time <= next_read_time;
    end
  end

  always_ff @(posedge lane_clock[0]) begin
    if (reset)
      side_read_time <= '0;
    else
      side_read_time <= {side_read_time[LANE_STAGES-2:0], current_read_time};
  end

  assign beat_age = cycle - side_read_time[LANE_STAGES-1];

  // Every capture takes the data of a read of its own word in the cycle before
  logic       read_on_before;
  logic [7:0] read_word_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_on_before <= 1'b0;
      read_word_before <= 8'd0;
    end
    else begin
      read_on_before <= read_on;
      read_word_before <= read_word;
    end
  end

  always @(posedge clk) begin
    if (!reset && step && capture_inside)
      assert (read_on_before && read_word_before == capture_tone[10:3]);
  end

  // Symbols within the band
  always @(posedge clk) begin
    if (!reset && queue_push)
      assert (queue_tag.last_index <= 11'(LAST_INDEX));
    if (!reset && read_on)
      assert (read_word < 8'(WORDS));
    if (!reset && beat_valid)
      assert (beat_index < 11'(TONES));
  end

endmodule
