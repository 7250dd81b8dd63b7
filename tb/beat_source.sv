`timescale 1ns/1ps

// Tone input driver with a port-level reading of the ingress rules
module beat_source (
  input  logic        clock,
  input  longint      cycle,
  input  logic        ready,
  output logic        valid,
  output logic [31:0] tone0,
  output logic [31:0] tone1,
  output logic [10:0] index,
  output logic        sym_first,
  output logic        slot_first,
  output logic        burst_end
);
  localparam int RECORDS = 65536;
  localparam int SYMBOLS = 512;
  localparam int SLOTS = 64;
  localparam int TONES = 1584;
  localparam int NO_TARGET = -1;

  // Event bits of one beat
  localparam int EVENT_INDEX = 0;
  localparam int EVENT_MARKER = 1;
  localparam int EVENT_SHORT = 2;
  localparam int EVENT_MARKER_MAYBE = 3;

  logic [31:0] words [0:4*RECORDS-1];
  int beats = 0;
  int errors = 0;

  // Per beat, from the ingress rules
  bit   beat_tone_taken [0:RECORDS-1];
  bit   beat_symbol_start [0:RECORDS-1];
  int   beat_slot_start [0:RECORDS-1];
  logic [3:0] beat_events [0:RECORDS-1];
  logic [31:0] beat_position [0:RECORDS-1];
  int   symbols = 0;
  int   slots = 0;
  int   slot_symbols [0:SLOTS-1];
  logic [15:0] slot_count_of [0:SLOTS-1];
  logic [15:0] slot_mask [0:SLOTS-1];
  int   slot_first_symbol [0:SLOTS-1];
  int   tones_taken = 0;

  // Run state
  int  taken = 0;
  int  symbols_started = 0;
  int  slots_started = 0;
  int  stall_cycles = 0;
  bit  stop = 0;
  longint last_taken_cycle = 0;
  longint last_activity_cycle = 0;
  longint symbol_last_cycle [0:SYMBOLS-1];
  bit  symbol_burst_end [0:SYMBOLS-1];
  int  hold_slot [0:SLOTS-1];
  longint release_cycle [0:SLOTS-1];
  int  waiting_slot = NO_TARGET;
  longint slot_taken_cycle [0:SLOTS-1];
  bit  hold_beat [0:RECORDS-1];
  longint beat_release_cycle [0:RECORDS-1];
  longint beat_taken_cycle [0:RECORDS-1];
  int  waiting_beat = NO_TARGET;
  logic [3:0] events_required = '0;
  logic [3:0] events_allowed = '0;
  bit  pause_at_gaps = 0;
  int  paused_beat = NO_TARGET;
  int  release_beat = NO_TARGET;

  logic [31:0] random_state = 32'h9e37_79b9;

  initial begin
    valid = 0;
    tone0 = '0;
    tone1 = '0;
    index = '0;
    sym_first = 0;
    slot_first = 0;
    burst_end = 0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 8) begin
      $display("ERROR tone input at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int beat_idle(input int beat);
    return int'(words[4*beat]);
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < 4 * RECORDS; i++) begin
      words[i] = 32'hffff_ffff;
    end
    words[0] = 32'h0bad_f11e;
    $readmemh(path, words);
    beats = -1;
    for (int i = 0; i < RECORDS; i++) begin
      if (words[4*i] == 32'hffff_ffff) begin
        beats = i;
        break;
      end
    end
    if (beats < 0 || words[0] == 32'h0bad_f11e) begin
      report($sformatf("%s is missing or has no sentinel record", path));
      beats = 0;
    end
    predict();
  endtask

  // The ingress rules of the interface specification, section Malformed input
  task automatic predict();
    bit open;
    int expected;
    logic [15:0] slot_count;
    logic [3:0] symbol_number;
    bit started;
    open = 0;
    expected = 0;
    slot_count = 16'hffff;
    symbol_number = 0;
    started = 0;
    symbols = 0;
    slots = 0;
    tones_taken = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_symbols[s] = 0;
      slot_mask[s] = '0;
      slot_count_of[s] = '0;
      slot_first_symbol[s] = 0;
    end
    for (int i = 0; i < beats; i++) begin
      logic [31:0] control;
      int position;
      bit first;
      bit slot_marker;
      bit burst_marker;
      control = words[4*i+1];
      position = int'(control[10:0]);
      first = control[16];
      slot_marker = control[17];
      burst_marker = control[18];
      beat_tone_taken[i] = 0;
      beat_symbol_start[i] = 0;
      beat_slot_start[i] = NO_TARGET;
      beat_events[i] = '0;

      if (first) begin
        if (position != 0) begin
          beat_events[i][EVENT_INDEX] = 1;
        end else begin
          if (open) begin
            beat_events[i][EVENT_SHORT] = 1;
          end
          open = 1;
          expected = 1;
          if (slot_marker) begin
            slot_count = slot_count + 16'd1;
            symbol_number = 0;
            if (slots < SLOTS) begin
              beat_slot_start[i] = slots;
              slot_count_of[slots] = slot_count;
              slot_first_symbol[slots] = symbols;
            end
            slots++;
          end else if (started) begin
            symbol_number = symbol_number + 4'd1;
          end
          started = 1;
          beat_symbol_start[i] = 1;
          beat_tone_taken[i] = 1;
          symbols++;
          if (slots > 0 && slots <= SLOTS) begin
            slot_symbols[slots-1]++;
            slot_mask[slots-1][symbol_number] = 1;
          end
        end
      end else begin
        bit index_bad;
        index_bad = !open || position != expected;
        if (slot_marker || burst_marker) begin
          if (index_bad) begin
            beat_events[i][EVENT_MARKER_MAYBE] = 1;
          end else begin
            beat_events[i][EVENT_MARKER] = 1;
          end
        end
        if (index_bad) begin
          beat_events[i][EVENT_INDEX] = 1;
        end else begin
          beat_tone_taken[i] = 1;
          expected++;
          if (expected == TONES) begin
            open = 0;
          end
        end
      end
      if (beat_tone_taken[i]) begin
        tones_taken++;
      end
      beat_position[i] = {12'd0, symbol_number, slot_count};
    end
  endtask

  // A case of one beat, the first beat of a slot or of a symbol
  task automatic load_first_beat(input bit slot_marker);
    words[0] = 32'd0;
    words[1] = {14'd0, slot_marker, 1'b1, 16'd0};
    words[2] = 32'd0;
    words[3] = 32'd0;
    words[4] = 32'hffff_ffff;
    beats = 1;
    predict();
  endtask

  // A case of short symbols with random tones. Only the first symbol can
  // carry in_slot_first, and tone 1 of symbol stray_symbol carries a stray one.
  task automatic load_short_symbols(input int count, input int tones, input bit slot_marker,
                                    input int stray_symbol);
    beats = 0;
    for (int s = 0; s < count; s++) begin
      for (int k = 0; k < tones; k++) begin
        bit slot_bit;
        slot_bit = (k == 0 && s == 0 && slot_marker) || (k == 1 && s == stray_symbol);
        words[4*beats] = 32'd0;
        words[4*beats+1] = {14'd0, slot_bit, k == 0, 5'd0, 11'(k)};
        words[4*beats+2] = next_random();
        words[4*beats+3] = next_random();
        beats++;
      end
    end
    words[4*beats] = 32'hffff_ffff;
    predict();
  endtask

  function automatic bit beat_is_slot_first_of(input int beat, output int slot);
    slot = beat_slot_start[beat];
    return slot != NO_TARGET;
  endfunction

  task automatic clear_run_state();
    taken = 0;
    symbols_started = 0;
    slots_started = 0;
    stop = 0;
    waiting_slot = NO_TARGET;
    waiting_beat = NO_TARGET;
    pause_at_gaps = 0;
    paused_beat = NO_TARGET;
    release_beat = NO_TARGET;
    events_required = '0;
    events_allowed = '0;
    for (int s = 0; s < SLOTS; s++) begin
      hold_slot[s] = 0;
      release_cycle[s] = 0;
      slot_taken_cycle[s] = 0;
    end
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_last_cycle[s] = 0;
      symbol_burst_end[s] = 0;
    end
    for (int i = 0; i < RECORDS; i++) begin
      hold_beat[i] = 0;
      beat_release_cycle[i] = 0;
      beat_taken_cycle[i] = 0;
    end
  endtask

  task automatic drive_beat(input int beat);
    logic [31:0] control;
    control = words[4*beat+1];
    valid = 1;
    index = control[10:0];
    sym_first = control[16];
    slot_first = control[17];
    burst_end = control[18];
    tone0 = words[4*beat+2];
    tone1 = words[4*beat+3];
  endtask

  task automatic drive_idle();
    valid = 0;
    tone0 = next_random();
    tone1 = next_random();
    index = next_random()[10:0];
    sym_first = next_random()[0];
    slot_first = next_random()[0];
    burst_end = next_random()[0];
  endtask

  task automatic note_taken(input int beat, input longint at);
    int slot;
    taken++;
    last_taken_cycle = at;
    beat_taken_cycle[beat] = at;
    if (beat_symbol_start[beat]) begin
      if (symbols_started < SYMBOLS) begin
        symbol_burst_end[symbols_started] = words[4*beat+1][18];
      end
      symbols_started++;
    end
    if (beat_tone_taken[beat] && symbols_started > 0 && symbols_started <= SYMBOLS) begin
      symbol_last_cycle[symbols_started-1] = at;
    end
    if (beat_is_slot_first_of(beat, slot)) begin
      slot_taken_cycle[slot] = at;
      slots_started = slot + 1;
    end
    events_required = events_required | (beat_events[beat] & 4'b0111);
    events_allowed = events_allowed | (beat_events[beat] & 4'b0111);
    if (beat_events[beat][EVENT_MARKER_MAYBE]) begin
      events_allowed[EVENT_MARKER] = 1;
    end
  endtask

  // Offers every beat of the loaded case in order, each held until taken.
  // With pause_at_gaps, a beat after an idle gap of 200 cycles or more also
  // waits until release_beat names it.
  // The driver changes the port on the falling edge, and a beat offered there
  // is taken at the next rising edge when in_ready is high. A slot's first
  // beat waits while hold_slot is non-zero, and once released it is offered so
  // that it is taken at release_cycle when that is non-zero. Any beat waits in
  // the same way while hold_beat is set, and then for beat_release_cycle.
  task automatic run();
    @(negedge clock);
    drive_idle();
    for (int i = 0; i < beats; i++) begin
      int idle;
      int slot;
      bit slot_first;
      bit held;
      longint release_at;
      idle = beat_idle(i);
      slot_first = beat_is_slot_first_of(i, slot);
      held = (slot_first && hold_slot[slot] > 0) || hold_beat[i];
      if (idle > 0 || held) begin
        @(negedge clock);
        drive_idle();
        for (int c = 1; c < idle && !stop; c++) begin
          @(negedge clock);
          last_activity_cycle = cycle;
        end
      end
      if (stop) break;
      if (held) begin
        waiting_slot = slot_first ? slot : NO_TARGET;
        waiting_beat = i;
        while (((slot_first && hold_slot[slot] > 0) || hold_beat[i]) && !stop) begin
          @(negedge clock);
          last_activity_cycle = cycle;
        end
        waiting_slot = NO_TARGET;
        waiting_beat = NO_TARGET;
        if (stop) break;
        release_at = (slot_first && release_cycle[slot] != 0) ? release_cycle[slot] : beat_release_cycle[i];
        if (release_at != 0) begin
          if (cycle > release_at - 2) begin
            report($sformatf("beat %0d released too late for cycle %0d", i, release_at));
          end
          while (cycle < release_at - 2) begin
            @(negedge clock);
          end
        end
      end
      if (pause_at_gaps && idle >= 200) begin
        paused_beat = i;
        while (release_beat != i && !stop) begin
          @(negedge clock);
          last_activity_cycle = cycle;
        end
        paused_beat = NO_TARGET;
        if (stop) break;
      end
      @(negedge clock);
      drive_beat(i);
      while (!ready && !stop) begin
        stall_cycles++;
        @(negedge clock);
      end
      if (stop) break;
      note_taken(i, cycle + 1);
    end
    @(negedge clock);
    drive_idle();
  endtask

  // Random traffic for a given number of cycles, mostly well-formed symbols
  task automatic run_random(input int duration, input logic [31:0] seed);
    longint finish;
    int position;
    random_state = seed | 32'h1;
    finish = cycle + longint'(duration);
    position = int'(next_random() % TONES);
    @(negedge clock);
    while (cycle < finish && !stop) begin
      logic [31:0] draw;
      draw = next_random();
      if (draw[2:0] == 3'd0) begin
        drive_idle();
      end else begin
        bit first;
        first = position == 0;
        valid = 1;
        index = draw[31:20] == 12'd0 ? next_random()[10:0] : position[10:0];
        sym_first = first;
        slot_first = first && draw[5:3] == 3'd0;
        burst_end = first && draw[8:6] == 3'd0;
        tone0 = next_random();
        tone1 = next_random();
        while (!ready && !stop) begin
          @(negedge clock);
        end
        if (!stop) begin
          taken++;
          last_taken_cycle = cycle + 1;
        end
        position = (position + 1) % TONES;
        if (draw[19:9] == 11'd0) begin
          position = 0;
        end
      end
      @(negedge clock);
      last_activity_cycle = cycle;
    end
    drive_idle();
  endtask
endmodule
