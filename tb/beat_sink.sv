`timescale 1ns/1ps

// Tone output receiver and scoreboard against the expected beats
module beat_sink (
  input  logic        clock,
  input  logic        reset_n,
  input  longint      cycle,
  input  logic        valid,
  output logic        ready,
  input  logic [31:0] tone0,
  input  logic [31:0] tone1,
  input  logic [10:0] index,
  input  logic        sym_first,
  input  logic        slot_first,
  input  logic        burst_end
);
  localparam int RECORDS = 65536;
  localparam int SYMBOLS = 512;
  localparam int REPORT_LIMIT = 8;

  // Ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_STALLS = 1;

  logic [31:0] words [0:3*RECORDS-1];
  int expected_beats = 0;
  int received = 0;
  int errors = 0;
  int mismatches = 0;
  bit checking = 0;
  bit accept_any = 0;
  int limit = 0;

  int ready_pattern = READY_HIGH;
  bit hold = 0;
  int long_stall_beat = -1;
  int long_stall_cycles = 0;
  bit long_stall_done = 0;
  int stall_left = 0;
  int ready_low_cycles = 0;
  longint last_activity_cycle = 0;

  int symbols_received = 0;
  longint symbol_first_cycle [0:SYMBOLS-1];
  longint symbol_last_cycle [0:SYMBOLS-1];

  // Tones to compare for pass-through, in output order
  bit pass_through = 0;
  int pass_count = 0;
  logic [31:0] pass_tone0 [0:RECORDS-1];
  logic [31:0] pass_tone1 [0:RECORDS-1];

  logic [31:0] random_state = 32'h2545_f491;

  // The beat offered at the previous edge, and whether it was refused
  bit   refused = 0;
  bit   previous_reset_n = 0;
  logic [77:0] refused_beat = '0;

  initial begin
    ready = 1;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR tone output at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < 3 * RECORDS; i++) begin
      words[i] = 32'hffff_ffff;
    end
    words[0] = 32'h0bad_f11e;
    $readmemh(path, words);
    expected_beats = -1;
    for (int i = 0; i < RECORDS; i++) begin
      if (words[3*i] == 32'hffff_ffff) begin
        expected_beats = i;
        break;
      end
    end
    if (expected_beats < 0 || words[0] == 32'h0bad_f11e) begin
      report($sformatf("%s is missing or has no sentinel record", path));
      expected_beats = 0;
    end
  endtask

  task automatic start(input bit check);
    received = 0;
    mismatches = 0;
    symbols_received = 0;
    checking = check;
    accept_any = !check;
    limit = check ? expected_beats : 0;
    long_stall_done = 0;
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_first_cycle[s] = 0;
      symbol_last_cycle[s] = 0;
    end
  endtask

  function automatic string describe(input logic [31:0] control, input logic [31:0] first,
                                     input logic [31:0] second);
    return $sformatf("index %0d sym_first %0d slot_first %0d burst_end %0d tone0 %08h tone1 %08h",
                     control[10:0], control[16], control[17], control[18], first, second);
  endfunction

  // out_ready is set on the falling edge for the next rising edge, and a
  // beat moves at that edge when out_valid is high as well
  always @(negedge clock) begin
    bit next_ready;
    next_ready = 1;
    if (ready_pattern == READY_STALLS) begin
      if (!long_stall_done && long_stall_beat >= 0 && received >= long_stall_beat) begin
        long_stall_done = 1;
        stall_left = long_stall_cycles;
        $display("NOTE out_ready held low for %0d cycles from cycle %0d at beat %0d",
                 long_stall_cycles, cycle, received);
      end else if (stall_left == 0 && valid) begin
        logic [31:0] draw;
        draw = next_random();
        if (draw[3:0] == 4'd0) begin
          stall_left = 1 + int'(draw[31:8] % 32'd20);
        end
      end
      if (stall_left > 0) begin
        stall_left--;
        next_ready = 0;
        ready_low_cycles++;
        last_activity_cycle = cycle;
      end
    end
    if (hold && next_ready) begin
      next_ready = 0;
      ready_low_cycles++;
    end
    ready = next_ready;

    // A refused beat stays on the port, because out_ready holds the output registers
    if (refused && reset_n && previous_reset_n) begin
      if (!valid || {burst_end, slot_first, sym_first, index, tone1, tone0} !== refused_beat) begin
        report($sformatf("beat %0d changed or left while out_ready was low", received));
      end
    end
    refused = valid && !ready;
    refused_beat = {burst_end, slot_first, sym_first, index, tone1, tone0};
    previous_reset_n = reset_n;

    if (valid && ready && (checking || accept_any)) begin
      logic [31:0] control;
      last_activity_cycle = cycle;
      control = {13'd0, burst_end, slot_first, sym_first, 5'd0, index};
      if (sym_first) begin
        symbols_received++;
        if (symbols_received <= SYMBOLS) begin
          symbol_first_cycle[symbols_received-1] = cycle + 1;
        end
      end
      if (symbols_received > 0 && symbols_received <= SYMBOLS) begin
        symbol_last_cycle[symbols_received-1] = cycle + 1;
      end
      if (accept_any) begin
        received++;
      end else if (received >= limit) begin
        report($sformatf("beat %0d is beyond the %0d expected: %s", received, limit,
                         describe(control, tone0, tone1)));
        received++;
      end else begin
        logic [31:0] expected_control;
        expected_control = words[3*received];
        if (control !== expected_control || tone0 !== words[3*received+1] ||
            tone1 !== words[3*received+2]) begin
          mismatches++;
          report($sformatf("beat %0d: got %s, expected %s", received,
                           describe(control, tone0, tone1),
                           describe(expected_control, words[3*received+1],
                                    words[3*received+2])));
        end
        if (pass_through && received < pass_count) begin
          if (tone0 !== pass_tone0[received] || tone1 !== pass_tone1[received]) begin
            report($sformatf("beat %0d: tones %08h %08h differ from the input tones %08h %08h",
                             received, tone0, tone1, pass_tone0[received],
                             pass_tone1[received]));
          end
        end
        received++;
      end
    end
  end
endmodule
