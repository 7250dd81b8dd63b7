// Tone output port: output registers behind a two-entry skid buffer.
//
// A beat goes straight into the output registers when they are free and the
// skid buffer is empty, and into the skid buffer otherwise. out_ready moves
// only the output registers and the skid buffer behind them.
module tone_egress (
  input  logic        clk,
  input  logic        reset,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [31:0] beat_tone0,
  input  logic [31:0] beat_tone1,
  input  logic [10:0] beat_index,
  input  logic        beat_sym_first,
  input  logic        beat_slot_first,
  input  logic        beat_burst_end,
  input  logic [5:0]  beat_age,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_tone0,
  output logic [31:0] out_tone1,
  output logic [10:0] out_index,
  output logic        out_sym_first,
  output logic        out_slot_first,
  output logic        out_burst_end
);

  logic [1:0][63:0]  skid_tones;
  logic [1:0][13:0]  skid_control;
  logic              skid_head;
  logic              skid_tail;
  logic [1:0]        skid_count;
  logic              take;
  logic              output_free;
  logic              output_load;
  logic              skid_push;
  logic              skid_pop;
  logic [63:0]       beat_tones;
  logic [13:0]       beat_control;

  assign beat_tones = {beat_tone0, beat_tone1};
  assign beat_control = {beat_index, beat_sym_first, beat_slot_first, beat_burst_end};
  assign take = beat_valid & beat_ready;
  assign output_free = ~out_valid | out_ready;
  assign skid_pop = output_free & (skid_count != 2'd0);
  assign skid_push = take & ~(output_free & (skid_count == 2'd0));
  assign output_load = skid_pop | (output_free & take);
  assign skid_tail = skid_head ^ (skid_count != 2'd0);

  // Skid buffer. beat_ready counts the beat taken now as if the output
  // registers stay full, so it never depends on out_ready in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
      beat_ready <= 1'b0;
    end
    else begin
      if (skid_pop)
        skid_head <= ~skid_head;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      beat_ready <= skid_count + 2'(take & out_valid) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push)
      skid_tones[skid_tail] <= beat_tones;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_control <= '0;
    else if (skid_push)
      skid_control[skid_tail] <= beat_control;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (output_free)
      out_valid <= output_load;
  end

  always_ff @(posedge clk) begin
    if (skid_pop)
      {out_tone0, out_tone1} <= skid_tones[skid_head];
    else if (output_load)
      {out_tone0, out_tone1} <= beat_tones;
  end

  always_ff @(posedge clk) begin
    if (reset)
      {out_index, out_sym_first, out_slot_first, out_burst_end} <= '0;
    else if (skid_pop)
      {out_index, out_sym_first, out_slot_first, out_burst_end} <= skid_control[skid_head];
    else if (output_load)
      {out_index, out_sym_first, out_slot_first, out_burst_end} <= beat_control;
  end

  // Read-to-port latency. A tone whose read came after at least one cycle
  // of out_ready high, and that saw out_ready high since, reaches the output
  // registers within 9 cycles of its read.
  logic [5:0]      cycle;
  logic [5:0]      ready_run;
  logic [5:0]      beat_read_time;
  logic [1:0][5:0] skid_read_time;
  logic [5:0]      output_read_time;
  logic [5:0]      latency;
  logic [5:0]      run;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 6'd0;
      ready_run <= 6'd0;
    end
    else begin
      cycle <= cycle + 6'd1;
      if (!out_ready)
        ready_run <= 6'd0;
      else if (ready_run != 6'd63)
        ready_run <= ready_run + 6'd1;
    end
  end

  assign beat_read_time = cycle - beat_age;
  assign output_read_time = skid_pop ? skid_read_time[skid_head] : beat_read_time;
  assign latency = cycle + 6'd1 - output_read_time;
  assign run = out_ready ? ready_run + 6'(ready_run != 6'd63) : 6'd0;

  always_ff @(posedge clk) begin
    if (reset)
      skid_read_time <= '0;
    else if (skid_push)
      skid_read_time[skid_tail] <= beat_read_time;
  end

  always @(posedge clk) begin
    if (!reset && output_load && run > latency)
      assert (latency <= 6'd9);
  end

endmodule
