// Tone input, checks and buffer allocation
//
// Beats pass from the port registers straight to the check stage, or through a
// two-entry skid buffer when the check stage holds its beat. in_ready is
// registered and falls as soon as a beat enters the skid buffer, so the two
// beats still in flight always fit. The check stage drops malformed beats,
// allocates the lowest free buffer at each first tone, builds the symbol's tag
// and drives the symbol stream to the writers and correlators.
module tone_ingress
  import ussela_pnt_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_tone0,
  input  logic [31:0] in_tone1,
  input  logic [10:0] in_index,
  input  logic        in_sym_first,
  input  logic        in_slot_first,
  input  logic        in_burst_end,

  input  logic        buffer_free,
  input  logic [1:0]  buffer_free_index,
  input  logic [1:0]  totals_pending,

  output logic        stream_valid,
  output logic        stream_has_tone,
  output logic        stream_first,
  output logic        stream_end,
  output logic [10:0] stream_index,
  output logic [31:0] stream_tone0,
  output logic [31:0] stream_tone1,
  output symbol_tag_t stream_tag,

  output logic        slot_start,
  output logic        index_error,
  output logic        marker_error,
  output logic        short_symbol,
  output logic [19:0] position
);

  typedef struct packed {
    logic [31:0] tone0;
    logic [31:0] tone1;
    logic [10:0] index;
    logic        sym_first;
    logic        slot_first;
    logic        burst_end;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic  port_valid;
  beat_t port_beat;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clock) begin
    port_beat.tone0 <= in_tone0;
    port_beat.tone1 <= in_tone1;
    port_beat.index <= in_index;
    port_beat.sym_first <= in_sym_first;
    port_beat.slot_first <= in_slot_first;
    port_beat.burst_end <= in_burst_end;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [1:0] skid_count;
  beat_t      skid_oldest;
  beat_t      skid_newest;
  logic       head_valid;
  beat_t      head;
  logic       head_taken;
  logic       skid_pop;
  logic       skid_push;
  logic [1:0] skid_count_next;

  assign head_valid = (skid_count != 2'd0) || port_valid;
  assign head = (skid_count != 2'd0) ? skid_oldest : port_beat;
  assign skid_pop = (skid_count != 2'd0) && head_taken;
  assign skid_push = port_valid && !((skid_count == 2'd0) && head_taken);
  assign skid_count_next = skid_count - 2'(skid_pop) + 2'(skid_push);

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  logic oldest_clock;
  logic newest_clock;

  clock_gate u_oldest_gate (
    .clk(clock),
    .enable(skid_pop || (skid_push && (skid_count == 2'd0)) || reset),
    .test_enable(scan_enable),
    .gated_clk(oldest_clock)
  );

  clock_gate u_newest_gate (
    .clk(clock),
    .enable((skid_push && (skid_count_next == 2'd2)) || reset),
    .test_enable(scan_enable),
    .gated_clk(newest_clock)
  );

  always_ff @(posedge oldest_clock) begin
    skid_oldest <= (skid_count == 2'd2) ? skid_newest : port_beat;
  end

  always_ff @(posedge newest_clock) begin
    skid_newest <= port_beat;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= skid_count_next == 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic        symbol_open;
  logic [10:0] expected_index;
  logic [2:0]  buffer_busy;
  logic        buffer_available;
  logic [1:0]  buffer_lowest;
  logic        head_starts;
  logic        close_beat;
  logic        start_beat;
  logic        expected_tone;
  logic        tone_beat;
  logic        wrong_first;
  logic        stray_tone;
  logic        stray_marker;
  logic        band_edge;
  logic        end_allowed;
  logic        head_held;

  assign buffer_available = buffer_busy != 3'b111;
  assign buffer_lowest = !buffer_busy[0] ? 2'd0 : (!buffer_busy[1] ? 2'd1 : 2'd2);

  // A beat that ends a symbol waits while an earlier symbol's totals are still
  // in a correlator, because short symbols can end faster than the trackers
  // take totals and each correlator holds one set. Two end beats are at least
  // two cycles apart, so the correlators already hold the earlier one.
  assign end_allowed = totals_pending == 2'b00;

  assign head_starts = head_valid && head.sym_first && (head.index == 11'd0);
  assign close_beat = head_starts && symbol_open && end_allowed;
  assign start_beat = head_starts && !symbol_open && buffer_available;
  assign expected_tone = head_valid && !head.sym_first && symbol_open && (head.index == expected_index);
  assign tone_beat = expected_tone && (end_allowed || !band_edge);
  assign head_held = (head_starts && !start_beat) || (expected_tone && !tone_beat);
  assign head_taken = head_valid && !head_held;

  assign wrong_first = head_valid && head.sym_first && (head.index != 11'd0);
  assign stray_tone = head_valid && !head.sym_first && !expected_tone;
  assign stray_marker = tone_beat && (head.slot_first || head.burst_end);
  assign band_edge = head.index == 11'(LAST_INDEX);

  always_ff @(posedge clock) begin
    if (reset) begin
      symbol_open <= 1'b0;
      expected_index <= '0;
    end else if (close_beat) begin
      symbol_open <= 1'b0;
    end else if (start_beat) begin
      symbol_open <= 1'b1;
      expected_index <= 11'd1;
    end else if (tone_beat) begin
      symbol_open <= !band_edge;
      expected_index <= expected_index + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  logic [2:0] buffer_freed;
  logic [2:0] buffer_taken;

  assign buffer_freed = buffer_free ? (3'd1 << buffer_free_index) : 3'd0;
  assign buffer_taken = start_beat ? (3'd1 << buffer_lowest) : 3'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy <= (buffer_busy & ~buffer_freed) | buffer_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------

  // The slot count starts at 65535, so the first slot after reset is slot 0.
  logic        restart_pending;
  logic [3:0]  next_symbol;
  logic [15:0] slot_count;
  logic [3:0]  start_symbol;
  logic [15:0] start_slot;

  assign start_symbol = head.slot_first ? 4'd0 : next_symbol;
  assign start_slot = head.slot_first ? (slot_count + 16'd1) : slot_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      restart_pending <= 1'b1;
      next_symbol <= '0;
      slot_count <= 16'hFFFF;
      position <= {4'd0, 16'hFFFF};
    end else if (start_beat) begin
      restart_pending <= head.burst_end;
      next_symbol <= start_symbol + 4'd1;
      slot_count <= start_slot;
      position <= {start_symbol, start_slot};
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol stream
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_has_tone <= 1'b0;
      stream_first <= 1'b0;
      stream_end <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      stream_valid <= close_beat || start_beat || tone_beat;
      stream_has_tone <= start_beat || tone_beat;
      stream_first <= start_beat;
      stream_end <= close_beat || (tone_beat && band_edge);
      slot_start <= start_beat && head.slot_first;
    end
  end

  // a close beat keeps the index and tag of the symbol's last tone
  always_ff @(posedge clock) begin
    if (reset) begin
      stream_index <= '0;
      stream_tag <= '0;
    end else if (start_beat) begin
      stream_index <= head.index;
      stream_tag.buffer <= buffer_lowest;
      stream_tag.slot_first <= head.slot_first;
      stream_tag.burst_end <= head.burst_end;
      stream_tag.restart <= restart_pending;
      stream_tag.symbol <= start_symbol;
      stream_tag.slot <= start_slot;
      stream_tag.last_index <= head.index;
    end else if (tone_beat) begin
      stream_index <= head.index;
      stream_tag.last_index <= head.index;
    end
  end

  logic tone_clock;

  clock_gate u_tone_gate (
    .clk(clock),
    .enable(head_valid || reset),
    .test_enable(scan_enable),
    .gated_clk(tone_clock)
  );

  always_ff @(posedge tone_clock) begin
    stream_tone0 <= head.tone0;
    stream_tone1 <= head.tone1;
  end

  // ---------------------------------------------------------------------------
  // Status pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      index_error <= 1'b0;
      marker_error <= 1'b0;
      short_symbol <= 1'b0;
    end else begin
      index_error <= wrong_first || stray_tone;
      marker_error <= stray_marker;
      short_symbol <= close_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // no beat beyond the skid buffer's two entries
  assert property (@(posedge clock) disable iff (reset) !(skid_push && (skid_count == 2'd2)));

  // only busy buffers are freed
  assert property (@(posedge clock) disable iff (reset) !(buffer_free && ((buffer_free_index == 2'd3) || !buffer_busy[buffer_free_index])));

endmodule
