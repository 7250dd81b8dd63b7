// Symbol writer of one layer
//
// We pack the layer's tones from the symbol stream into 256-bit words, tone t
// of a word in bits 32 t + 31 : 32 t, and write a word into the symbol's buffer
// when its eighth tone arrives or when the symbol ends. Each tone slot of the
// word has its own clock gate, and tone 0 of a word clears the other slots, so
// the tones missing after a symbol's last tone are zero. The stream is
// registered first because it comes from the ingress by the west edge.
module symbol_writer
  import ussela_pnt_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         stream_valid,
  input  logic         stream_has_tone,
  input  logic         stream_end,
  input  logic [10:0]  stream_index,
  input  logic [31:0]  stream_tone0,
  input  logic [31:0]  stream_tone1,
  input  symbol_tag_t  stream_tag,

  output logic [2:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data
);

  // stream register
  logic        input_tone_valid;
  logic        input_close;
  logic        input_end;
  logic [10:0] input_index;
  logic [1:0]  input_buffer;
  logic [31:0] input_tone;
  logic        input_clock;
  logic        unused_tag;

  assign unused_tag = ^{stream_tag.slot_first, stream_tag.burst_end, stream_tag.restart, stream_tag.symbol, stream_tag.slot};

  always_ff @(posedge clock) begin
    if (reset) begin
      input_tone_valid <= 1'b0;
      input_close <= 1'b0;
      input_end <= 1'b0;
    end else begin
      input_tone_valid <= stream_valid && stream_has_tone;
      input_close <= stream_valid && !stream_has_tone;
      input_end <= stream_valid && stream_end;
    end
  end

  clock_gate u_input_gate (
    .clk(clock),
    .enable(stream_valid || reset),
    .test_enable(scan_enable),
    .gated_clk(input_clock)
  );

  // a close beat places the word of the symbol's last tone
  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_index <= '0;
      input_buffer <= '0;
    end else begin
      input_index <= stream_has_tone ? stream_index : stream_tag.last_index;
      input_buffer <= stream_tag.buffer;
    end
  end

  always_ff @(posedge input_clock) begin
    input_tone <= (LAYER == 0) ? stream_tone0 : stream_tone1;
  end

  // word assembly
  logic [2:0] position;
  logic       word_start;
  logic       word_full;
  logic       write_word;

  assign position = input_index[2:0];
  assign word_start = position == 3'd0;
  assign word_full = position == 3'd7;
  assign write_word = (input_tone_valid && (word_full || input_end)) || (input_close && !word_full);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clock;
    logic [31:0] slot_tone;

    clock_gate u_slot_gate (
      .clk(clock),
      .enable((input_tone_valid && ((position == 3'(slot)) || word_start)) || reset),
      .test_enable(scan_enable),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_tone <= (position == 3'(slot)) ? input_tone : 32'd0;
    end

    assign write_data[32*slot+31:32*slot] = slot_tone;
  end

  // write strobe
  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable <= '0;
      write_address <= '0;
    end else begin
      write_enable <= write_word ? (3'd1 << input_buffer) : 3'd0;
      write_address <= input_index[10:3];
    end
  end

endmodule
