// Symbol buffer accesses against the output port
//
// Counts the chip enables of every symbol buffer as reads and writes, and the
// beats and symbols at the output port, and prints them as BUFFERS lines at
// the end of the run for run_buffer_monitor.sh to judge.
module buffer_monitor
  import ussela_pnt_pkg::*;
  (
    input logic                          clock,
    input logic                          reset,
    input logic [LAYERS-1:0][BUFFERS-1:0] buffer_enable,
    input logic [LAYERS-1:0][BUFFERS-1:0] write_enable,
    input logic                          out_valid,
    input logic                          out_ready,
    input logic                          out_sym_first
  );

  longint reads [LAYERS][BUFFERS];
  longint writes [LAYERS][BUFFERS];
  longint double_reads [LAYERS];
  longint beats = 0;
  longint symbol_beats = 0;
  longint symbols = 0;
  longint words = 0;
  longint ready_low_cycles = 0;
  int     core_resets = 0;
  bit     released = 0;
  bit     reset_before = 1;

  initial begin
    for (int l = 0; l < LAYERS; l++) begin
      double_reads[l] = 0;
      for (int b = 0; b < BUFFERS; b++) begin
        reads[l][b] = 0;
        writes[l][b] = 0;
      end
    end
  end

  // Words a drained symbol of n tones was written in
  function automatic longint symbol_words(input longint tones);
    return (tones + 7) / 8;
  endfunction

  always @(posedge clock) begin
    if (reset && !reset_before && released) begin
      core_resets++;
    end
    if (!reset) begin
      released = 1;
    end
    reset_before = reset;

    if (!reset) begin
      for (int l = 0; l < LAYERS; l++) begin
        int read_count;
        read_count = 0;
        for (int b = 0; b < BUFFERS; b++) begin
          if (buffer_enable[l][b] === 1'b1 && write_enable[l][b] === 1'b1) begin
            writes[l][b]++;
          end else if (buffer_enable[l][b] === 1'b1) begin
            reads[l][b]++;
            read_count++;
          end
        end
        if (read_count > 1) begin
          double_reads[l]++;
        end
      end

      if (!out_ready) begin
        ready_low_cycles++;
      end
      if (out_valid && out_ready) begin
        if (out_sym_first) begin
          if (symbols > 0) begin
            words += symbol_words(symbol_beats);
          end
          symbols++;
          symbol_beats = 0;
        end
        beats++;
        symbol_beats++;
      end
    end
  end

  final begin
    longint all_words;
    all_words = words + (symbols > 0 ? symbol_words(symbol_beats) : 0);
    for (int l = 0; l < LAYERS; l++) begin
      $display("BUFFERS layer=%0d reads=%0d/%0d/%0d writes=%0d/%0d/%0d double_reads=%0d beats=%0d symbols=%0d words=%0d ready_low=%0d core_resets=%0d",
               l, reads[l][0], reads[l][1], reads[l][2], writes[l][0], writes[l][1], writes[l][2],
               double_reads[l], beats, symbols, all_words, ready_low_cycles, core_resets);
    end
  end

endmodule
