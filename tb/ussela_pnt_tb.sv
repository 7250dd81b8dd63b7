`timescale 1ns/1ps

// Top-level testbench of ussela_pnt, one run for each +test
module ussela_pnt_tb;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 0.3;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  CORE_RESET_REG_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 8;
  localparam int  RESET_GRACE = 3;
  localparam int  QUIET_CYCLES = 3000;
  localparam int  WATCHDOG_CYCLES = 30000;
  localparam longint RUN_LIMIT_CYCLES = 1500000;
  localparam int  REPORT_LIMIT = 8;
  localparam int  CONFIG_RECORDS = 4096;
  localparam int  HISTORY_RECORDS = 1024;
  localparam int  SLOTS = 64;
  localparam int  DRAIN_LIMIT = 3800;
  localparam int  BURST_DRAIN_LIMIT = 7000;
  localparam int  TONES = 1584;
  localparam int  LONG_STALL_CYCLES = 7000;

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] POSITION = 12'h003;
  localparam logic [11:0] SEED0 = 12'h014;
  localparam logic [11:0] SEED1 = 12'h01c;
  localparam logic [11:0] HISTORY_STATUS = 12'h040;
  localparam logic [11:0] HISTORY_MASK = 12'h042;
  localparam logic [11:0] HISTORY_LOW = 12'h200;
  localparam logic [11:0] HISTORY_HIGH = 12'h201;

  localparam logic [31:0] ID_VALUE = 32'h504e_5402;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0006;
  localparam logic [31:0] POSITION_AFTER_RESET = 32'h0000_ffff;
  localparam int COMMIT_PENDING = 0;
  localparam int SETTLED = 1;
  localparam int CORE_RESET = 2;
  localparam int INDEX_ERROR = 3;
  localparam int MARKER_ERROR = 4;
  localparam int SHORT_SYMBOL = 5;
  localparam int HISTORY_OVERRUN = 6;

  // Access outcome around a reset
  localparam int BEFORE = 0;
  localparam int AMBIGUOUS = 1;
  localparam int AFTER = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_STALLS = 1;

  // Clocks
  real core_period_ns = 1.0;
  logic core_clk = 0;
  logic reg_clk = 0;
  int reg_ratio = 4;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    reg_ratio = int'(REG_PERIOD_NS / core_period_ns);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic        core_rst_n = 0;
  logic        reg_rst_n = 0;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_tone0;
  logic [31:0] in_tone1;
  logic [10:0] in_index;
  logic        in_sym_first;
  logic        in_slot_first;
  logic        in_burst_end;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_tone0;
  logic [31:0] out_tone1;
  logic [10:0] out_index;
  logic        out_sym_first;
  logic        out_slot_first;
  logic        out_burst_end;
  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ussela_pnt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_tone0       (in_tone0),
    .in_tone1       (in_tone1),
    .in_index       (in_index),
    .in_sym_first   (in_sym_first),
    .in_slot_first  (in_slot_first),
    .in_burst_end   (in_burst_end),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_tone0      (out_tone0),
    .out_tone1      (out_tone1),
    .out_index      (out_index),
    .out_sym_first  (out_sym_first),
    .out_slot_first (out_slot_first),
    .out_burst_end  (out_burst_end),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  beat_source source (
    .clock      (core_clk),
    .cycle      (cycle),
    .ready      (in_ready),
    .valid      (in_valid),
    .tone0      (in_tone0),
    .tone1      (in_tone1),
    .index      (in_index),
    .sym_first  (in_sym_first),
    .slot_first (in_slot_first),
    .burst_end  (in_burst_end)
  );

  beat_sink sink (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .cycle      (cycle),
    .valid      (out_valid),
    .ready      (out_ready),
    .tone0      (out_tone0),
    .tone1      (out_tone1),
    .index      (out_index),
    .sym_first  (out_sym_first),
    .slot_first (out_slot_first),
    .burst_end  (out_burst_end)
  );

  register_master master (
    .clock       (reg_clk),
    .reset_n     (reg_rst_n),
    .cycle       (cycle),
    .request     (csr_req),
    .write       (csr_write),
    .address     (csr_addr),
    .write_data  (csr_wdata),
    .acknowledge (csr_ack),
    .read_data   (csr_rdata)
  );

  // Bench state
  string test_name = "";
  string case_name = "";
  int errors = 0;
  bit started = 0;
  longint bench_activity = 0;
  longint host_activity = 0;
  logic previous_ack = 0;
  logic [31:0] random_state = 32'h6a09_e667;

  logic [31:0] config_words [0:3*CONFIG_RECORDS-1];
  int config_count = 0;
  int config_in_slot [0:SLOTS-1];
  logic [31:0] history_words [0:3*HISTORY_RECORDS-1];
  int history_count = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic fail_now(input string reason);
    $display("ERROR at cycle %0d: %s", cycle, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // A seed register value that differs from both reset values
  function automatic logic [31:0] seed_value();
    logic [31:0] value;
    value = {1'b0, next_random()[30:0]};
    if (value < 32'd3) begin
      value = value + 32'd3;
    end
    return value;
  endfunction

  // Port checks in reset, watchdog
  int core_reset_samples = 0;
  event core_reset_effective;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_samples++;
      bench_activity = cycle;
      if (core_reset_samples > RESET_GRACE) begin
        if (in_ready) begin
          report("in_ready is high while core_rst_n is asserted");
        end
        if (out_valid) begin
          report("out_valid is high while core_rst_n is asserted");
        end
      end
      if (core_reset_samples == RESET_GRACE + 1) begin
        -> core_reset_effective;
      end
    end else begin
      core_reset_samples = 0;
    end
    if (started && !test_mode && scan_out !== 8'd0) begin
      report("scan_out is not 0 outside test mode");
    end
  end

  // core_rst_n passes a two-flop synchronizer, so the tone ports act on the
  // third rising edge that sees a new level of the pin. Until the first beat
  // after a reset, out_index and the markers stay at 0.
  localparam int CORE_RESET_EDGES = 3;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_taken = 0;
  bit output_control_cleared = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= CORE_RESET_EDGES) begin
        core_reset_taken = 1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n && core_low_edges >= CORE_RESET_EDGES) begin
      if (in_ready) begin
        report($sformatf("in_ready is high %0d core_clk edges into a core reset", core_low_edges));
      end
      if (out_valid) begin
        report($sformatf("out_valid is high %0d core_clk edges into a core reset", core_low_edges));
      end
      if (core_low_edges == CORE_RESET_EDGES) begin
        output_control_cleared = 1;
      end
    end
    if (core_rst_n && core_reset_taken) begin
      if (core_high_edges < CORE_RESET_EDGES && in_ready) begin
        report($sformatf("in_ready rose at core_clk edge %0d after core_rst_n rose, not edge %0d",
                         core_high_edges, CORE_RESET_EDGES));
      end
      if (core_high_edges == CORE_RESET_EDGES) begin
        if (!in_ready) begin
          report($sformatf("in_ready is low at core_clk edge %0d after core_rst_n rose",
                           CORE_RESET_EDGES));
        end
        core_reset_taken = 0;
      end
    end
    if (output_control_cleared) begin
      if (out_valid) begin
        output_control_cleared = 0;
      end else if ({out_index, out_sym_first, out_slot_first, out_burst_end} !== 14'd0) begin
        report($sformatf("out_index %0d and markers %b%b%b are not 0 after a core reset, before the first beat",
                         out_index, out_sym_first, out_slot_first, out_burst_end));
        output_control_cleared = 0;
      end
    end
  end

  always @(negedge core_clk) begin
    longint progress;
    if (!reg_rst_n) begin
      bench_activity = cycle;
    end
    if (csr_ack !== previous_ack) begin
      previous_ack = csr_ack;
      host_activity = cycle;
    end
    progress = bench_activity;
    if (host_activity > progress) progress = host_activity;
    if (source.last_taken_cycle > progress) progress = source.last_taken_cycle;
    if (source.last_activity_cycle > progress) progress = source.last_activity_cycle;
    if (sink.last_activity_cycle > progress) progress = sink.last_activity_cycle;
    if (cycle - progress > WATCHDOG_CYCLES) begin
      fail_now($sformatf("watchdog: no progress for %0d cycles in %s (input %0d of %0d beats, output %0d of %0d beats)",
                         WATCHDOG_CYCLES, case_name, source.taken, source.beats,
                         sink.received, sink.expected_beats));
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail_now($sformatf("watchdog: run limit of %0d cycles reached", RUN_LIMIT_CYCLES));
    end
    if (master.timed_out) begin
      fail_now("watchdog: a register access had no acknowledge");
    end
  end

  // Resets
  int core_reset_reg_edges = 0;
  always @(posedge reg_clk) begin
    if (!core_rst_n) begin
      core_reset_reg_edges++;
    end else begin
      core_reset_reg_edges = 0;
    end
  end

  // Reset pins change a quarter period after a rising edge of their own
  // clock, away from every edge of both clocks, so that the edges that see a
  // reset asserted are counted exactly.
  task automatic after_core_edge();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic after_reg_edge();
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
  endtask

  // Holds core_rst_n, already low, until the given core_clk edges and at
  // least the minimum of reg_clk edges have seen it
  task automatic hold_core_reset(input int core_edges);
    int seen;
    seen = 0;
    while (seen < core_edges || core_reset_reg_edges < CORE_RESET_REG_CYCLES) begin
      @(posedge core_clk);
      seen++;
    end
    #(core_period_ns / 4.0);
    core_rst_n = 1;
  endtask

  task automatic core_reset_pulse(input int core_edges);
    after_core_edge();
    core_rst_n = 0;
    hold_core_reset(core_edges);
    @(negedge core_clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!in_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        report("in_ready does not rise after the core reset");
        return;
      end
    end
  endtask

  // Case files
  task automatic load_config(input string path);
    for (int i = 0; i < 3 * CONFIG_RECORDS; i++) begin
      config_words[i] = 32'hffff_ffff;
    end
    config_words[0] = 32'h0bad_f11e;
    $readmemh(path, config_words);
    config_count = -1;
    for (int i = 0; i < CONFIG_RECORDS; i++) begin
      if (config_words[3*i] == 32'hffff_ffff) begin
        config_count = i;
        break;
      end
    end
    if (config_count < 0 || config_words[0] == 32'h0bad_f11e) begin
      report($sformatf("%s is missing or has no sentinel record", path));
      config_count = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      config_in_slot[s] = 0;
    end
    for (int i = 0; i < config_count; i++) begin
      if (config_words[3*i] >= SLOTS) begin
        report($sformatf("%s record %0d is for slot %0d", path, i, config_words[3*i]));
      end else begin
        config_in_slot[config_words[3*i]]++;
      end
    end
  endtask

  task automatic load_history(input string path, input bit needed);
    for (int i = 0; i < 3 * HISTORY_RECORDS; i++) begin
      history_words[i] = 32'hffff_ffff;
    end
    history_words[0] = 32'h0bad_f11e;
    $readmemh(path, history_words);
    history_count = -1;
    for (int i = 0; i < HISTORY_RECORDS; i++) begin
      if (history_words[3*i] == 32'hffff_ffff) begin
        history_count = i;
        break;
      end
    end
    if (history_count < 0 || history_words[0] == 32'h0bad_f11e) begin
      if (needed) begin
        report($sformatf("%s is missing or has no sentinel record", path));
      end
      history_count = 0;
    end else if (needed && history_count == 0) begin
      report($sformatf("%s holds no words to read", path));
    end
  endtask

  task automatic load_case(input string name, input bit history_needed);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    source.load({directory, "input.hex"});
    sink.load({directory, "output.hex"});
    load_config({directory, "config.hex"});
    load_history({directory, "history.hex"}, history_needed);
    source.clear_run_state();
    for (int s = 1; s < SLOTS; s++) begin
      if (config_in_slot[s] > 0 && s >= source.slots) begin
        report($sformatf("%s configures slot %0d but has %0d slots", name, s, source.slots));
      end
    end
    $display("NOTE case %s: %0d input beats, %0d symbols in %0d slots, %0d output beats, %0d configuration records, %0d history words",
             name, source.beats, source.symbols, source.slots, sink.expected_beats, config_count,
             history_count);
  endtask

  // Configuration
  task automatic write_config(input int slot, input int first, input int last);
    int ordinal;
    ordinal = 0;
    for (int i = 0; i < config_count; i++) begin
      if (config_words[3*i] == slot) begin
        if (ordinal >= first && ordinal < last) begin
          master.write_word(config_words[3*i+1][11:0], config_words[3*i+2]);
        end
        ordinal++;
      end
    end
  endtask

  task automatic commit();
    master.write_word(CONTROL, 32'h1);
  endtask

  task automatic program_before_traffic();
    if (config_in_slot[0] > 0) begin
      write_config(0, 0, config_in_slot[0]);
      commit();
    end
  endtask

  task automatic wait_slot_started(input int slot);
    while (source.slots_started <= slot && !source.stop) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic expect_no_overrun(input logic [31:0] data, input string where);
    if (data[HISTORY_OVERRUN]) begin
      report($sformatf("STATUS %s: history_overrun is set", where));
    end
  endtask

  task automatic wait_commit_taken(input int slot);
    logic [31:0] data;
    for (int poll = 0; poll < 500; poll++) begin
      master.read_word(STATUS, data);
      expect_no_overrun(data, $sformatf("after the start of slot %0d", slot));
      if (!data[COMMIT_PENDING]) begin
        return;
      end
    end
    report($sformatf("commit_pending is still set after the start of slot %0d", slot));
  endtask

  // Writes each later slot's set during the slot before, once the previous
  // commit has been taken, and holds that slot's first beat until the commit
  task automatic hold_configured_slots();
    for (int s = 1; s < source.slots && s < SLOTS; s++) begin
      if (config_in_slot[s] > 0) begin
        source.hold_slot[s]++;
      end
    end
  endtask

  task automatic host_config_plain();
    for (int s = 1; s < source.slots && s < SLOTS; s++) begin
      if (config_in_slot[s] > 0) begin
        wait_slot_started(s - 1);
        if (source.stop) begin
          return;
        end
        wait_commit_taken(s - 1);
        write_config(s, 0, config_in_slot[s]);
        commit();
        source.hold_slot[s]--;
      end
    end
  endtask

  task automatic wait_output_complete();
    while (sink.received < sink.expected_beats) begin
      @(negedge core_clk);
    end
    repeat (QUIET_CYCLES) begin
      @(negedge core_clk);
    end
    if (source.taken != source.beats) begin
      report($sformatf("%s: %0d of %0d input beats taken", case_name, source.taken,
                       source.beats));
    end
    if (sink.received != sink.expected_beats) begin
      report($sformatf("%s: %0d output beats received, %0d expected", case_name,
                       sink.received, sink.expected_beats));
    end
    $display("NOTE case %s done at cycle %0d: %0d beats in, %0d beats out, %0d mismatched, %0d cycles of in_valid without in_ready, %0d cycles of out_ready low",
             case_name, cycle, source.taken, sink.received, sink.mismatches, source.stall_cycles,
             sink.ready_low_cycles);
  endtask

  task automatic start_case();
    hold_configured_slots();
    hold_history_window();
    program_before_traffic();
    sink.start(1);
  endtask

  // With out_ready high, in_ready falls only for a first beat that finds all
  // three buffers busy, since an end beat waits for the totals before it only
  // after very short symbols. A case of full symbols needs no stall when, by
  // the drain limits of the interface specification, the buffer of symbol m-3
  // is free before symbol m starts. Times are planned from the idle gaps.
  localparam int BUFFER_MARGIN = 16;

  function automatic bit buffers_always_free();
    longint at;
    longint first_cycle [$];
    longint last_cycle [$];
    bit burst_end [$];
    at = 0;
    for (int i = 0; i < source.beats; i++) begin
      if (source.beat_events[i] != 4'd0 || !source.beat_tone_taken[i]) begin
        return 0;
      end
      at += 1 + longint'(source.beat_idle(i));
      if (source.beat_symbol_start[i]) begin
        first_cycle.push_back(at);
        last_cycle.push_back(at);
        burst_end.push_back(source.words[4*i+1][18]);
      end else if (last_cycle.size() > 0) begin
        last_cycle[last_cycle.size()-1] = at;
      end
    end
    if (source.tones_taken != TONES * first_cycle.size()) begin
      return 0;
    end
    for (int m = 3; m < first_cycle.size(); m++) begin
      longint freed;
      freed = burst_end[m-3] ? last_cycle[m-3] + BURST_DRAIN_LIMIT : last_cycle[m-2] + DRAIN_LIMIT;
      if (first_cycle[m] < freed + BUFFER_MARGIN) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_no_stall();
    if (sink.ready_pattern == READY_HIGH && buffers_always_free()) begin
      $display("NOTE case %s finds a free buffer for every symbol, so in_ready must stay high",
               case_name);
      if (source.stall_cycles != 0) begin
        report($sformatf("%s: in_ready fell for %0d cycles, with a free buffer for every symbol",
                         case_name, source.stall_cycles));
      end
    end
  endtask

  task automatic run_plain_case(input string name, input int ready_pattern);
    load_case(name, 1);
    sink.ready_pattern = ready_pattern;
    start_case();
    fork
      source.run();
      host_config_plain();
      host_history();
    join
    wait_output_complete();
    check_no_stall();
  endtask

  // Tap history
  function automatic logic [7:0] history_address(input int record);
    return history_words[3*record][7:0];
  endfunction

  task automatic read_history_word(input int record);
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0] word;
    word = history_address(record);
    master.read_word(HISTORY_LOW + 12'(2 * word), low);
    master.read_word(HISTORY_HIGH + 12'(2 * word), high);
    if (high !== history_words[3*record+1] || low !== history_words[3*record+2]) begin
      report($sformatf("%s history word 0x%02h (record %0d): read %08h_%08h, expected %08h_%08h",
                       case_name, word, record, high, low, history_words[3*record+1],
                       history_words[3*record+2]));
    end
  endtask

  task automatic read_history(input int first, input int last);
    for (int r = first; r < last; r++) begin
      read_history_word(r);
    end
  endtask

  // Slot index of the first entry-3 word in history.hex, else -1
  function automatic int history_slot(output int half);
    half = 0;
    for (int r = 0; r < history_count; r++) begin
      if (history_address(r)[1:0] == 2'd3) begin
        logic [15:0] count;
        count = {history_words[3*r+1][11:0], history_words[3*r+2][31:28]};
        half = history_address(r)[7];
        for (int k = 0; k < source.slots && k < SLOTS; k++) begin
          if (source.slot_count_of[k] == count) begin
            return k;
          end
        end
        return -1;
      end
    end
    return -1;
  endfunction

  task automatic expect_history_flags(input int half, input int slot);
    logic [31:0] status_word;
    logic [31:0] mask_word;
    status_word = {source.slot_count_of[slot], 15'd0, 1'b1};
    mask_word = {source.slot_mask[slot], source.slot_mask[slot]};
    master.expect_word(HISTORY_STATUS + 12'(half), '1, status_word,
                       $sformatf("HISTORY_STATUS of half %0d for slot %0d", half, slot));
    master.expect_word(HISTORY_MASK + 12'(half), '1, mask_word,
                       $sformatf("HISTORY_MASK of half %0d for slot %0d", half, slot));
  endtask

  task automatic expect_history_cleared();
    for (int h = 0; h < 2; h++) begin
      master.expect_word(HISTORY_STATUS + 12'(h), '1, 32'd0,
                         $sformatf("HISTORY_STATUS of half %0d after a core reset", h));
      master.expect_word(HISTORY_MASK + 12'(h), '1, 32'd0,
                         $sformatf("HISTORY_MASK of half %0d after a core reset", h));
    end
  endtask

  // The words of slot 0 are final from the first output beat of its last
  // symbol until the totals of the first symbol of slot 2, so slot 2 waits
  // for the read
  task automatic hold_history_window();
    if (history_count > 0 && source.slots > 2) begin
      source.hold_slot[2]++;
    end
  endtask

  task automatic wait_history_final();
    int last_symbol;
    if (source.slots >= 2) begin
      last_symbol = source.slot_first_symbol[0] + source.slot_symbols[0] - 1;
      while (sink.symbols_received <= last_symbol && !source.stop) begin
        @(negedge reg_clk);
      end
    end else begin
      while (sink.received < sink.expected_beats && !source.stop) begin
        @(negedge reg_clk);
      end
    end
  endtask

  task automatic host_history();
    int half;
    int slot;
    if (history_count == 0) begin
      return;
    end
    wait_history_final();
    if (source.slots >= 2) begin
      wait_slot_started(1);
    end
    if (source.stop) begin
      return;
    end
    slot = history_slot(half);
    if (slot != 0 || half != 0) begin
      report($sformatf("%s history.hex holds slot %0d in half %0d, not slot 0 in half 0",
                       case_name, slot, half));
    end else begin
      expect_history_flags(half, slot);
    end
    read_history(0, history_count);
    if (source.slots > 2) begin
      source.hold_slot[2]--;
    end
  endtask

  // Holding register rules: the high read follows the later low read, and
  // ignores its own address bits 8:1
  task automatic history_holding_checks(input int first, input int second);
    logic [7:0] word_first;
    logic [7:0] word_second;
    word_first = history_address(first);
    word_second = history_address(second);
    master.expect_word(HISTORY_LOW + 12'(2 * word_first), '1, history_words[3*first+2],
                       "HISTORY_LOW of the first word");
    master.expect_word(HISTORY_LOW + 12'(2 * word_second), '1, history_words[3*second+2],
                       "HISTORY_LOW of the second word");
    master.expect_word(HISTORY_HIGH + 12'(2 * word_first), '1, history_words[3*second+1],
                       "HISTORY_HIGH after two low reads");
    master.expect_word(HISTORY_LOW + 12'(2 * word_first), '1, history_words[3*first+2],
                       "HISTORY_LOW of the first word again");
    master.expect_word(HISTORY_HIGH + 12'(2 * (word_first ^ 8'h5a)), '1,
                       history_words[3*first+1], "HISTORY_HIGH with other address bits");
  endtask

  // Symbols of a slot whose first beat has been taken, as mask bits
  function automatic logic [15:0] started_mask(input int slot);
    int count;
    if (source.slots_started <= slot) begin
      return 16'd0;
    end
    count = source.symbols_started - source.slot_first_symbol[slot];
    if (count > source.slot_symbols[slot]) begin
      count = source.slot_symbols[slot];
    end
    return count >= 16 ? 16'hffff : 16'((32'd1 << count) - 32'd1);
  endfunction

  // Polls HISTORY_MASK of half 0 back to back while slot 0 fills it. Within
  // one slot count a mask bit is only ever set, never before its symbol has
  // started. Seven reg_clk cycles a read against 2,230 a symbol move the
  // sampling cycle through every reg_clk phase of the tracker writes within
  // seven symbols, so the cycles between the two trackers' writes are seen.
  task automatic watch_history_mask();
    logic [31:0] seen;
    logic [31:0] data;
    logic [15:0] allowed;
    int last_symbol;
    int reads;
    seen = '0;
    reads = 0;
    wait_slot_started(0);
    last_symbol = source.slot_first_symbol[0] + source.slot_symbols[0] - 1;
    master.turnaround = 0;
    while (sink.symbols_received <= last_symbol && source.slots_started <= 2 && !source.stop) begin
      master.read_word(HISTORY_MASK, data);
      allowed = started_mask(0);
      reads++;
      if ((seen & ~data) != 32'd0) begin
        report($sformatf("HISTORY_MASK of half 0 read 0x%08h after 0x%08h, a bit was cleared within slot 0",
                         data, seen));
      end
      if ((data & ~{allowed, allowed}) != 32'd0) begin
        report($sformatf("HISTORY_MASK of half 0 read 0x%08h with %0d symbols of slot 0 started",
                         data, source.symbols_started - source.slot_first_symbol[0]));
      end
      seen = seen | data;
    end
    $display("NOTE HISTORY_MASK of half 0 read %0d times while slot 0 filled", reads);
  endtask

  // Workload figures
  task automatic workload_figures();
    longint drain;
    int measured;
    int worst;
    longint worst_reference;
    longint bounded;
    bounded = 0;
    drain = 0;
    measured = 0;
    worst = -1;
    worst_reference = 0;
    for (int n = 0; n < sink.symbols_received && n < source.symbols_started; n++) begin
      longint reference;
      if (source.symbol_burst_end[n]) begin
        reference = source.symbol_last_cycle[n];
      end else if (n + 1 < source.symbols_started) begin
        reference = source.symbol_last_cycle[n+1];
        if (sink.symbol_last_cycle[n] - reference > bounded) begin
          bounded = sink.symbol_last_cycle[n] - reference;
        end
      end else begin
        continue;
      end
      measured++;
      if (sink.symbol_last_cycle[n] - reference > drain) begin
        drain = sink.symbol_last_cycle[n] - reference;
        worst = n;
        worst_reference = reference;
      end
    end
    if (worst >= 0) begin
      $display("NOTE longest drain at symbol %0d: first output beat %0d cycles and last %0d cycles after cycle %0d",
               worst, sink.symbol_first_cycle[worst] - worst_reference, drain, worst_reference);
    end
    $display("FIGURE ingress_stall_cycles %0d", source.stall_cycles);
    $display("FIGURE drain_cycles %0d", drain);
    if (measured == 0) begin
      report("no symbol left the block, so drain_cycles was not measured");
    end
    $display("NOTE longest time from the last input beat of symbol n+1 to the last output beat of symbol n: %0d cycles",
             bounded);
    if (bounded > DRAIN_LIMIT) begin
      report($sformatf("symbol n left %0d cycles after the last input beat of symbol n+1, above %0d",
                       bounded, DRAIN_LIMIT));
    end
    if (source.stall_cycles != 0) begin
      report($sformatf("in_ready fell for %0d cycles at the planned symbol rate",
                       source.stall_cycles));
    end
  endtask

  // Runs
  task automatic test_workload();
    load_case("workload", 1);
    sink.ready_pattern = READY_HIGH;
    start_case();
    fork
      source.run();
      host_config_plain();
      watch_history_mask();
      begin
        host_history();
        $display("NOTE tap history of slot 0 read in slot %0d, done at cycle %0d",
                 source.slots_started - 1, cycle);
      end
    join
    wait_output_complete();
    workload_figures();
  endtask

  task automatic test_stalls();
    int first_beats [$];
    int length;
    load_case("stalls", 1);
    for (int b = 0; b < sink.expected_beats; b++) begin
      if (sink.words[3*b][16]) begin
        first_beats.push_back(b);
      end
    end
    if (first_beats.size() == 0) begin
      report("stalls has no output symbol");
      return;
    end
    length = (first_beats.size() > 1 ? first_beats[1] : sink.expected_beats) - first_beats[0];
    sink.ready_pattern = READY_STALLS;
    sink.long_stall_beat = first_beats[0] + length / 2;
    sink.long_stall_cycles = LONG_STALL_CYCLES;
    start_case();
    fork
      source.run();
      host_config_plain();
      host_history();
    join
    wait_output_complete();
    if (!sink.long_stall_done) begin
      report("the long out_ready stall did not take place");
    end
    if (source.stall_cycles == 0) begin
      report("in_ready never fell while out_ready was held low");
    end
  endtask

  task automatic check_status_events(input string where);
    logic [31:0] data;
    logic [2:0] seen;
    logic [2:0] required;
    logic [2:0] allowed;
    required = source.events_required[2:0];
    allowed = source.events_allowed[2:0];
    master.read_word(STATUS, data);
    seen = data[SHORT_SYMBOL:INDEX_ERROR];
    if ((seen & required) != required || (seen & ~allowed) != 3'd0) begin
      report($sformatf("STATUS %s: short_symbol, marker_error, index_error are %03b, expected %03b (%03b allowed)",
                       where, seen, required, allowed));
    end
    if (data[CORE_RESET]) begin
      report($sformatf("STATUS %s: core_reset is set", where));
    end
    expect_no_overrun(data, where);
    $display("NOTE STATUS %s: short_symbol, marker_error, index_error %03b, expected %03b",
             where, seen, required);
    if (seen != 3'd0) begin
      master.write_word(STATUS, {26'd0, seen, 3'd0});
      master.expect_word(STATUS, 32'h0000_0078, 32'd0,
                         $sformatf("STATUS %s after clearing its error bits", where));
    end
    source.events_required = '0;
    source.events_allowed = '0;
  endtask

  task automatic test_malformed();
    int checks;
    load_case("malformed", 1);
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    master.expect_word(STATUS, 32'h0000_007c, 32'd0, "STATUS before malformed traffic");
    sink.ready_pattern = READY_HIGH;
    start_case();
    checks = 0;
    source.pause_at_gaps = 1;
    fork
      source.run();
      host_config_plain();
      host_history();
      begin
        while (source.taken < source.beats) begin
          @(negedge reg_clk);
          if (source.paused_beat >= 0) begin
            check_status_events($sformatf("before beat %0d", source.paused_beat));
            checks++;
            source.release_beat = source.paused_beat;
          end
        end
      end
    join
    wait_output_complete();
    check_status_events("at the end");
    $display("NOTE STATUS checked in %0d input gaps and at the end", checks);
  endtask

  task automatic test_no_noise();
    load_case("no_noise", 1);
    sink.pass_count = 0;
    for (int b = 0; b < source.beats; b++) begin
      if (source.beat_tone_taken[b]) begin
        sink.pass_tone0[sink.pass_count] = source.words[4*b+2];
        sink.pass_tone1[sink.pass_count] = source.words[4*b+3];
        sink.pass_count++;
      end
    end
    if (sink.pass_count != sink.expected_beats) begin
      report($sformatf("no_noise takes %0d tones but expects %0d output beats", sink.pass_count,
                       sink.expected_beats));
    end
    sink.pass_through = 1;
    sink.ready_pattern = READY_HIGH;
    start_case();
    fork
      source.run();
      host_config_plain();
      host_history();
    join
    wait_output_complete();
    check_no_stall();
    sink.pass_through = 0;
  endtask

  // Register port around a core reset
  function automatic int outcome(input real request_at, input real acknowledge_at,
                                 input real reset_at);
    if (acknowledge_at < reset_at) begin
      return BEFORE;
    end
    if (request_at >= reset_at) begin
      return AFTER;
    end
    return AMBIGUOUS;
  endfunction

  function automatic bit in_set(input logic [31:0] value, input logic [31:0] set [2],
                                input int count);
    for (int i = 0; i < count; i++) begin
      if (value == set[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Possible values of SEED0, tracked across one reset
  logic [31:0] seed_set [2];
  int seed_count = 0;
  int undone_writes = 0;
  int kept_writes = 0;

  task automatic seed_set_to(input logic [31:0] value);
    seed_set[0] = value;
    seed_count = 1;
  endtask

  task automatic seed_check(input logic [31:0] value, input string what);
    if (seed_count == 2 && in_set(value, seed_set, seed_count)) begin
      if (value == 32'd1) begin
        undone_writes++;
      end else begin
        kept_writes++;
      end
    end
    if (!in_set(value, seed_set, seed_count)) begin
      report($sformatf("%s read 0x%08h, expected %s", what, value,
                       seed_count == 1 ? $sformatf("0x%08h", seed_set[0]) :
                       $sformatf("0x%08h or 0x%08h", seed_set[0], seed_set[1])));
    end
    seed_set_to(value);
  endtask

  int transfer_reg_cycles = 10;
  int outcomes [3] = '{0, 0, 0};

  task automatic measure_transfer();
    logic [31:0] data;
    master.turnaround = 0;
    master.read_word(ID, data);
    transfer_reg_cycles = int'(($realtime - master.request_time) / REG_PERIOD_NS);
    $display("NOTE a register read takes %0d reg_clk cycles from csr_req to the fall of csr_ack",
             transfer_reg_cycles);
  endtask

  task automatic core_reset_trial(input int turnaround, input int offset, input bit first_write,
                                  input int length, input bit check_clear);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] result [3];
    real request_at [3];
    real acknowledge_at [3];
    bit done [3];
    real reset_at;
    logic [31:0] data;
    bit applied;
    string where;
    where = $sformatf("core reset of %0d cycles at reg_clk cycle %0d of a %s, turnaround %0d",
                      length, offset, first_write ? "write" : "read", turnaround);
    master.turnaround = turnaround;
    first_value = seed_value();
    second_value = seed_value();
    master.write_word(SEED0, first_value);
    seed_set_to(first_value);
    reset_at = 0.0;
    fork
      begin
        master.access(first_write, SEED0, second_value, result[0], done[0]);
        request_at[0] = master.request_time;
        acknowledge_at[0] = master.acknowledge_time;
        master.access(0, SEED0, '0, result[1], done[1]);
        request_at[1] = master.request_time;
        acknowledge_at[1] = master.acknowledge_time;
        master.access(0, ID, '0, result[2], done[2]);
        request_at[2] = master.request_time;
        acknowledge_at[2] = master.acknowledge_time;
      end
      begin
        @(master.request_raised);
        repeat (offset) @(posedge reg_clk);
        #(REG_PERIOD_NS / 4.0);
        reset_at = $realtime;
        core_rst_n = 0;
        hold_core_reset(length);
      end
    join

    applied = 0;
    for (int x = 0; x < 3; x++) begin
      int kind;
      if (!done[x]) begin
        report($sformatf("%s: access %0d did not complete", where, x));
        continue;
      end
      kind = outcome(request_at[x], acknowledge_at[x], reset_at);
      outcomes[kind]++;
      if (kind == AFTER && !applied) begin
        seed_set_to(32'd1);
        applied = 1;
      end
      if (x == 2) begin
        if (result[x] !== ID_VALUE) begin
          report($sformatf("%s: ID read 0x%08h", where, result[x]));
        end
        if (kind == AMBIGUOUS) begin
          seed_set_to(32'd1);
          applied = 1;
        end
      end else if (kind == AMBIGUOUS) begin
        if (x == 0 && first_write) begin
          seed_set[0] = 32'd1;
          seed_set[1] = second_value;
          seed_count = 2;
        end else begin
          if (!in_set(result[x], seed_set, seed_count) && result[x] !== 32'd1) begin
            report($sformatf("%s: SEED read in flight gave 0x%08h", where, result[x]));
          end
          seed_set_to(32'd1);
        end
        applied = 1;
      end else if (x == 0 && first_write) begin
        seed_set_to(second_value);
      end else begin
        seed_check(result[x], $sformatf("%s: SEED access %0d", where, x));
      end
    end
    if (!applied) begin
      seed_set_to(32'd1);
    end

    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, $sformatf("%s: STATUS", where));
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    if (check_clear) begin
      master.expect_word(STATUS, '1, STATUS_AFTER_RESET & ~(32'h1 << CORE_RESET),
                         $sformatf("%s: STATUS after clearing core_reset", where));
    end
    master.read_word(SEED0, data);
    seed_check(data, $sformatf("%s: SEED after the reset", where));
  endtask

  task automatic core_reset_trials();
    int turnarounds [3] = '{0, 3, 10};
    int trials;
    measure_transfer();
    trials = 0;
    foreach (turnarounds[t]) begin
      for (int offset = 0; offset <= transfer_reg_cycles + turnarounds[t] + 3; offset++) begin
        core_reset_trial(turnarounds[t], offset, 1, CORE_RESET_CYCLES, offset == 0);
        core_reset_trial(turnarounds[t], offset, 0, CORE_RESET_CYCLES, 0);
        trials += 2;
        if (turnarounds[t] == 3) begin
          core_reset_trial(turnarounds[t], offset, offset[0], CORE_RESET_CYCLES + 1 +
                           int'(next_random() % 200), 0);
          trials++;
        end
      end
    end
    $display("NOTE %0d core reset trials across register transfers: %0d accesses done before the reset, %0d in flight, %0d after",
             trials, outcomes[BEFORE], outcomes[AMBIGUOUS], outcomes[AFTER]);
    $display("NOTE of the writes in flight, %0d were undone by the reset and %0d ran after it",
             undone_writes, kept_writes);
  endtask

  // An access raised at the first reg_clk edge after core_rst_n is released
  task automatic first_access_after_core_reset(input bit as_write, input int length);
    logic [31:0] value;
    logic [31:0] data;
    bit done;
    value = seed_value();
    master.turnaround = 0;
    master.write_word(SEED0, seed_value());
    fork
      core_reset_pulse(length);
      begin
        @(negedge core_rst_n);
        @(posedge core_rst_n);
        master.access_now(as_write, SEED0, value, data, done);
        if (!done) begin
          report("the access after a core reset did not complete");
        end else if (!as_write && data !== 32'd1) begin
          report($sformatf("SEED read in the first cycle after a core reset gave 0x%08h", data));
        end
      end
    join
    master.expect_word(SEED0, '1, as_write ? value : 32'd1,
                       "SEED after the first access after a core reset");
    master.expect_word(ID, '1, ID_VALUE, "ID after a core reset");
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after a core reset");
    master.write_word(STATUS, 32'h1 << CORE_RESET);
  endtask

  // Slot 0 of stalls fills symbols 0 to 3 of half 0. After a core reset,
  // no_noise ends its slot 0 with a burst end at symbol 2 in the same half and
  // with the same slot count. Symbol 3 keeps its old words, and its mask bits
  // must stay clear.
  logic [31:0] old_words [0:3*HISTORY_RECORDS-1];
  int old_count = 0;

  function automatic bit written_after_reset(input logic [7:0] word);
    for (int r = 0; r < history_count; r++) begin
      if (history_address(r) == word) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic history_across_core_reset();
    int stale;
    run_plain_case("stalls", READY_HIGH);
    old_count = history_count;
    for (int i = 0; i < 3 * history_count; i++) begin
      old_words[i] = history_words[i];
    end

    core_reset_pulse(CORE_RESET_CYCLES);
    expect_history_cleared();
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after the reset between two slots 0");
    master.write_word(STATUS, 32'h1 << CORE_RESET);

    run_plain_case("no_noise", READY_HIGH);
    expect_history_flags(0, 0);
    master.expect_word(HISTORY_STATUS + 12'd1, '1, 32'd0, "HISTORY_STATUS of half 1 after no_noise");
    master.expect_word(HISTORY_MASK + 12'd1, '1, 32'd0, "HISTORY_MASK of half 1 after no_noise");
    stale = 0;
    for (int r = 0; r < old_count; r++) begin
      logic [7:0] word;
      word = old_words[3*r][7:0];
      if (!written_after_reset(word)) begin
        master.expect_word(HISTORY_LOW + 12'(2 * word), '1, old_words[3*r+2],
                           $sformatf("HISTORY_LOW of word 0x%02h, written before the core reset", word));
        master.expect_word(HISTORY_HIGH + 12'(2 * word), '1, old_words[3*r+1],
                           $sformatf("HISTORY_HIGH of word 0x%02h, written before the core reset", word));
        stale++;
      end
    end
    if (stale == 0) begin
      report("no tap store word from before the core reset is left in half 0");
    end
    $display("NOTE half 0 after a core reset and a burst end at symbol %0d: %0d words from before the reset, none in HISTORY_MASK",
             source.slot_symbols[0] - 1, stale);
  endtask

  task automatic test_core_reset();
    int first_beats [$];
    int stop_beat;
    core_reset_trials();
    first_access_after_core_reset(0, CORE_RESET_CYCLES);
    first_access_after_core_reset(1, CORE_RESET_CYCLES);
    first_access_after_core_reset(0, CORE_RESET_CYCLES + 77);

    // Reset in the middle of a drain
    load_case("no_noise", 0);
    for (int b = 0; b < sink.expected_beats; b++) begin
      if (sink.words[3*b][16]) begin
        first_beats.push_back(b);
      end
    end
    if (first_beats.size() == 0) begin
      report("no_noise has no output symbol");
      return;
    end
    stop_beat = first_beats[0] + 700;
    if (stop_beat >= sink.expected_beats) begin
      stop_beat = sink.expected_beats / 2;
    end
    sink.ready_pattern = READY_HIGH;
    hold_configured_slots();
    program_before_traffic();
    sink.start(1);
    fork
      source.run();
      host_config_plain();
      begin
        while (sink.received < stop_beat) begin
          @(negedge core_clk);
        end
        after_core_edge();
        core_rst_n = 0;
        source.stop = 1;
        fork
          hold_core_reset(CORE_RESET_CYCLES);
          begin
            @(core_reset_effective);
            sink.limit = sink.received;
            $display("NOTE core reset in the drain after %0d output beats", sink.received);
          end
        join
      end
    join
    repeat (QUIET_CYCLES) begin
      @(negedge core_clk);
    end
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after the reset in a drain");
    master.write_word(STATUS, 32'h1 << CORE_RESET);

    history_across_core_reset();
  endtask

  // Register reset alone, while the tone path runs
  int aborted_first = 0;
  int aborted_second = 0;

  task automatic reg_reset_trial(input int turnaround, input int offset, input bit first_write);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] result [3];
    bit done [3];
    string where;
    logic [31:0] set [2];
    int count;
    where = $sformatf("register reset at reg_clk cycle %0d of a %s, turnaround %0d", offset,
                      first_write ? "write" : "read", turnaround);
    master.turnaround = turnaround;
    first_value = seed_value();
    second_value = seed_value();
    master.write_word(SEED1, first_value);
    done[0] = 0;
    done[1] = 0;
    done[2] = 0;
    fork
      begin
        master.access(first_write, SEED1, second_value, result[0], done[0]);
        if (done[0]) begin
          master.access(0, SEED1, '0, result[1], done[1]);
        end
      end
      begin
        @(master.request_raised);
        repeat (offset) @(posedge reg_clk);
        #(REG_PERIOD_NS / 4.0);
        reg_rst_n = 0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD_NS / 4.0);
        reg_rst_n = 1;
      end
      master.access_at_release(0, SEED1, '0, result[2], done[2]);
    join

    set[0] = first_value;
    count = 1;
    if (!done[0]) begin
      aborted_first++;
    end else if (done[1] == 0) begin
      aborted_second++;
    end
    if (first_write) begin
      if (done[0]) begin
        set[0] = second_value;
      end else begin
        set[1] = second_value;
        count = 2;
        if (done[2] && result[2] == second_value) begin
          kept_writes++;
        end else begin
          undone_writes++;
        end
      end
    end else if (done[0] && !in_set(result[0], set, count)) begin
      report($sformatf("%s: SEED read gave 0x%08h", where, result[0]));
    end
    if (done[1]) begin
      if (!in_set(result[1], set, count)) begin
        report($sformatf("%s: SEED read after the access gave 0x%08h", where, result[1]));
      end
      set[0] = result[1];
      count = 1;
    end
    if (!done[2]) begin
      report($sformatf("%s: the access at the release did not complete", where));
    end else if (!in_set(result[2], set, count)) begin
      report($sformatf("%s: SEED read at the release gave 0x%08h", where, result[2]));
    end
    master.expect_word(ID, '1, ID_VALUE, $sformatf("%s: ID", where));
  endtask

  task automatic test_reg_reset();
    int turnarounds [3] = '{0, 3, 10};
    int trials;
    logic [31:0] seed_staging;
    load_case("early_late", 1);
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    seed_staging = 32'd2;
    for (int i = 0; i < config_count; i++) begin
      if (config_words[3*i] == 0 && config_words[3*i+1][11:0] == SEED1) begin
        seed_staging = config_words[3*i+2];
      end
    end
    sink.ready_pattern = READY_HIGH;
    start_case();
    trials = 0;
    fork
      source.run();
      begin
        host_config_plain();
        wait_slot_started(0);
        wait_commit_taken(0);
        measure_transfer();
        foreach (turnarounds[t]) begin
          for (int offset = 0; offset <= transfer_reg_cycles + turnarounds[t] + 3; offset++) begin
            reg_reset_trial(turnarounds[t], offset, 1);
            reg_reset_trial(turnarounds[t], offset, 0);
            trials += 2;
          end
        end
        master.turnaround = 0;
        master.write_word(SEED1, seed_staging);
        master.expect_word(STATUS, 32'h0000_007c, 32'd0,
                           "STATUS error and core_reset bits after register resets");
        $display("NOTE %0d register reset trials, the last ending at cycle %0d with %0d of %0d input beats taken",
                 trials, cycle, source.taken, source.beats);
        $display("NOTE the register reset aborted the first access %0d times and the second %0d times; of the aborted writes %0d took effect and %0d did not",
                 aborted_first, aborted_second, kept_writes, undone_writes);
        host_history();
      end
    join
    wait_output_complete();
  endtask

  // Random traffic and register accesses, then both resets at once
  bit host_stop = 0;

  task automatic random_accesses();
    while (!host_stop) begin
      logic [31:0] draw;
      logic [31:0] data;
      bit done;
      logic [11:0] word;
      draw = next_random();
      master.turnaround = int'(draw[3:0] % 11);
      case (draw[6:4])
        3'd0: word = ID;
        3'd1: word = STATUS;
        3'd2: word = POSITION;
        3'd3: word = 12'h010 + 12'(draw[10:8]);
        3'd4: word = 12'h020 + 12'(draw[11:8]);
        3'd5: word = HISTORY_LOW + 12'(draw[16:8]);
        3'd6: word = HISTORY_STATUS + 12'(draw[9:8]);
        default: word = CONTROL;
      endcase
      master.access(draw[7] && word != ID, word, next_random(), data, done);
      if (done && !draw[7] && word == ID && data !== ID_VALUE) begin
        report($sformatf("ID read 0x%08h during random traffic", data));
      end
    end
  endtask

  task automatic after_both_resets();
    master.turnaround = 0;
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after both resets");
    master.expect_word(SEED0, '1, 32'd1, "SEED after both resets");
    master.expect_word(POSITION, '1, POSITION_AFTER_RESET, "POSITION after both resets");
    expect_history_cleared();
    master.write_word(STATUS, 32'h1 << CORE_RESET);
  endtask

  task automatic test_resets_together();
    for (int iteration = 0; iteration < 4; iteration++) begin
      int duration;
      longint reset_cycle;
      bit reg_alone_first;
      string release_order;
      logic [31:0] data;
      bit done;
      duration = 2000 + int'(next_random() % 8000);
      reset_cycle = cycle + 1000 + longint'(next_random() % duration);
      reg_alone_first = iteration[0];
      release_order = reg_alone_first ? "first" : "with the core reset";
      host_stop = 0;
      source.clear_run_state();
      sink.ready_pattern = READY_STALLS;
      sink.long_stall_beat = -1;
      sink.start(0);
      case_name = $sformatf("random traffic %0d", iteration);
      fork
        source.run_random(duration + 20000, next_random());
        random_accesses();
        begin
          while (cycle < reset_cycle) begin
            @(negedge core_clk);
          end
          #(0.05 + (next_random() % 10) / 10.0 * core_period_ns);
          core_rst_n = 0;
          reg_rst_n = 0;
          source.stop = 1;
          host_stop = 1;
          $display("NOTE both resets at %0t ps, cycle %0d, after %0d input and %0d output beats, register reset released %0s",
                   $time, cycle, source.taken, sink.received, release_order);
          fork
            begin
              hold_core_reset(CORE_RESET_CYCLES);
              if (!reg_alone_first) begin
                reg_rst_n = 1;
              end
            end
            begin
              if (reg_alone_first) begin
                repeat (REG_RESET_CYCLES) @(posedge reg_clk);
                #(REG_PERIOD_NS / 4.0);
                reg_rst_n = 1;
              end
            end
            begin
              @(core_reset_effective);
              sink.accept_any = 0;
              sink.limit = sink.received;
            end
          join
        end
        begin
          master.access_at_release(0, ID, '0, data, done);
          if (!done || data !== ID_VALUE) begin
            report($sformatf("ID read in the first cycle after both resets gave 0x%08h", data));
          end
        end
      join
      after_both_resets();
      repeat (QUIET_CYCLES) begin
        @(negedge core_clk);
      end
    end
    sink.ready_pattern = READY_HIGH;
    run_plain_case("no_noise", READY_HIGH);
  endtask

  // Registers, commit timing and tap history
  localparam int CONFIG_REGISTERS = 24;
  localparam int UNLISTED = 14;
  localparam logic [11:0] UNLISTED_ADDRESSES [UNLISTED] = '{
    12'h004, 12'h00f, 12'h016, 12'h017, 12'h01e, 12'h01f, 12'h023, 12'h027, 12'h033,
    12'h037, 12'h03f, 12'h044, 12'h0ff, 12'h1ff};

  task automatic config_register(input int i, output logic [11:0] word,
                                 output logic [31:0] mask, output logic [31:0] reset_value);
    logic [31:0] layer_masks [6] = '{32'h7ff, 32'h7ff, 32'hff, 32'hf, 32'h7fff_ffff, 32'hffff};
    logic [31:0] layer_resets [6] = '{32'd6, 32'd48, 32'd33, 32'd4, 32'd1, 32'd4096};
    logic [31:0] noise_resets [6] = '{32'd4096, 32'd256, 32'd256, 32'd1024, 32'd4096, 32'd4096};
    if (i < 12) begin
      word = 12'h010 + 12'(8 * (i / 6) + i % 6);
      mask = layer_masks[i%6];
      reset_value = layer_resets[i%6] + ((i % 6 == 4) ? 32'(i / 6) : 32'd0);
    end else begin
      int k;
      int kind;
      int trp;
      int tap;
      k = i - 12;
      kind = k / 6;
      trp = (k % 6) / 3;
      tap = k % 3;
      word = 12'h020 + 12'(16 * kind + 4 * trp + tap);
      mask = 32'hff_ffff;
      reset_value = noise_resets[3*kind+tap];
    end
  endtask

  task automatic expect_config_reset(input string where);
    logic [11:0] word;
    logic [31:0] mask;
    logic [31:0] reset_value;
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      config_register(i, word, mask, reset_value);
      master.expect_word(word, '1, reset_value, $sformatf("%s, register 0x%03h", where, word));
    end
  endtask

  task automatic register_map_checks();
    logic [11:0] word;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] values [CONFIG_REGISTERS];
    master.turnaround = 0;
    master.expect_word(ID, '1, ID_VALUE, "ID");
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after reset");
    master.expect_word(POSITION, '1, POSITION_AFTER_RESET, "POSITION after reset");
    expect_history_cleared();
    expect_config_reset("after reset");
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      config_register(i, word, mask, reset_value);
      master.write_word(word, 32'hffff_ffff);
      master.expect_word(word, '1, mask, $sformatf("register 0x%03h written with ones", word));
    end
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      config_register(i, word, mask, reset_value);
      values[i] = next_random();
      master.write_word(word, values[i]);
    end
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      config_register(i, word, mask, reset_value);
      master.expect_word(word, '1, values[i] & mask, $sformatf("register 0x%03h read back", word));
    end
    for (int i = 0; i < UNLISTED; i++) begin
      master.write_word(UNLISTED_ADDRESSES[i], 32'hffff_ffff);
      master.expect_word(UNLISTED_ADDRESSES[i], '1, 32'd0,
                         $sformatf("unlisted address 0x%03h", UNLISTED_ADDRESSES[i]));
    end
    master.write_word(ID, 32'hffff_ffff);
    master.expect_word(ID, '1, ID_VALUE, "ID after a write");
    master.write_word(POSITION, 32'h0);
    master.expect_word(POSITION, '1, POSITION_AFTER_RESET, "POSITION after a write");
    master.write_word(STATUS, 32'h3);
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after writing its read-only bits");
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET & ~(32'h1 << CORE_RESET),
                       "STATUS after clearing core_reset");
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_config_reset("after a core reset");
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after a core reset");
  endtask

  // Releases the slot's first beat so that the port takes it offset cycles
  // after csr_req of a commit rises
  task automatic commit_at_slot_start(input int slot, input int offset);
    longint start;
    longint target;
    while (source.waiting_slot != slot) begin
      @(negedge core_clk);
    end
    @(negedge reg_clk);
    start = cycle;
    target = start + reg_ratio + offset;
    source.release_cycle[slot] = target;
    source.hold_slot[slot]--;
    if (source.hold_slot[slot] != 0) begin
      report($sformatf("slot %0d first beat is still held for another reason", slot));
    end
    master.write_word(CONTROL, 32'h1);
    if (master.request_cycle != start + reg_ratio) begin
      report($sformatf("commit request rose at cycle %0d, not %0d", master.request_cycle,
                       start + reg_ratio));
    end
    wait_slot_started(slot);
    if (source.slot_taken_cycle[slot] != target) begin
      report($sformatf("slot %0d first beat taken at cycle %0d, not %0d", slot,
                       source.slot_taken_cycle[slot], target));
    end
  endtask

  task automatic probe_commit(input int offset, output bit pending);
    logic [31:0] data;
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready();
    source.load_first_beat(1);
    source.clear_run_state();
    source.hold_slot[0] = 1;
    sink.start(0);
    fork
      source.run();
      commit_at_slot_start(0, offset);
    join
    repeat (100) begin
      @(negedge core_clk);
    end
    master.read_word(STATUS, data);
    expect_no_overrun(data, "after a slot start");
    pending = data[COMMIT_PENDING];
  endtask

  // The largest beat offset at which commit_pending survives the slot start,
  // that is, the commit and the slot start fall in the same cycle
  task automatic calibrate_commit(output int offset);
    int low;
    int high;
    bit pending;
    low = 0;
    high = 63;
    probe_commit(low, pending);
    if (!pending) begin
      report("a commit long after the slot start was taken at that slot start");
    end
    probe_commit(high, pending);
    if (pending) begin
      report("a commit long before the slot start was not taken at that slot start");
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      probe_commit(middle, pending);
      if (pending) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    offset = low;
    $display("NOTE a slot's first beat taken %0d cycles after csr_req of a commit rises meets the commit in the slot start cycle",
             offset);
  endtask

  // Every slot's first beat waits for the host. A later set is committed in
  // the start cycle of the slot before and written after it (half before it
  // when no load is due there). Across the start of the last slot the host
  // writes every staging register with no commit, which must change nothing,
  // and reads the tap history of slot 0 across the start of slot 2.
  task automatic host_registers(input int offset);
    int history_half;
    int history_index;
    int history_boundary;
    int history_split;
    int straddle;
    logic [11:0] word;
    logic [31:0] mask;
    logic [31:0] reset_value;
    history_index = history_slot(history_half);
    if (history_index != 0 || history_half != 0) begin
      report($sformatf("registers history.hex holds slot %0d in half %0d, not slot 0 in half 0",
                       history_index, history_half));
    end
    history_boundary = source.slots > 2 ? 2 : -1;
    history_split = history_count > 4 ? history_count - 4 : 0;
    straddle = -1;
    if (source.slots > 1 && config_in_slot[source.slots-1] == 0) begin
      straddle = source.slots - 1;
    end

    for (int k = 0; k < source.slots && k + 1 < SLOTS; k++) begin
      bit commit_here;
      bit load_here;
      int records;
      int pre;
      commit_here = k + 1 < source.slots && config_in_slot[k+1] > 0;
      load_here = config_in_slot[k] > 0;
      records = commit_here ? config_in_slot[k+1] : 0;
      pre = (commit_here && !load_here) ? records / 2 : 0;
      while (source.waiting_slot != k) begin
        @(negedge core_clk);
      end
      if (source.taken > 0) begin
        master.expect_word(POSITION, '1, source.beat_position[source.taken-1],
                           $sformatf("POSITION before slot %0d", k));
      end else begin
        master.expect_word(POSITION, '1, POSITION_AFTER_RESET, "POSITION before traffic");
      end
      if (k == history_boundary) begin
        wait_history_final();
        expect_history_flags(history_half, history_index);
        read_history(0, history_split);
      end
      if (k == straddle) begin
        for (int i = 0; i < CONFIG_REGISTERS / 2; i++) begin
          config_register(i, word, mask, reset_value);
          master.write_word(word, next_random());
        end
      end

      if (commit_here) begin
        write_config(k + 1, 0, pre);
        commit_at_slot_start(k, offset);
      end else begin
        source.hold_slot[k]--;
        wait_slot_started(k);
      end

      if (k == history_boundary) begin
        read_history(history_split, history_count);
        if (history_count >= 2) begin
          history_holding_checks(0, history_count - 1);
        end
        if (sink.symbols_received > source.slot_first_symbol[k] ||
            source.taken >= source.beats) begin
          report($sformatf("the tap history read across the start of slot %0d ended late", k));
        end
      end
      if (commit_here) begin
        write_config(k + 1, pre, records);
        master.expect_word(STATUS, 32'h1 << COMMIT_PENDING | 32'h1 << HISTORY_OVERRUN,
                           32'h1 << COMMIT_PENDING,
                           $sformatf("commit_pending after a commit in the start cycle of slot %0d", k));
        $display("NOTE slot %0d set: %0d writes before and %0d after a commit in the start cycle of slot %0d",
                 k + 1, pre, records - pre, k);
        source.hold_slot[k+1]--;
      end else if (load_here) begin
        wait_commit_taken(k);
      end
      if (k == straddle) begin
        for (int i = CONFIG_REGISTERS / 2; i < CONFIG_REGISTERS; i++) begin
          config_register(i, word, mask, reset_value);
          master.write_word(word, next_random());
        end
        $display("NOTE every staging register written across the start of slot %0d with no commit", k);
      end
    end
    if (history_boundary < 0) begin
      wait_history_final();
      expect_history_flags(history_half, history_index);
      read_history(0, history_count);
    end
  endtask

  // Each half holds the last slot whose count has its half bit
  task automatic expect_last_slot_flags();
    for (int h = 0; h < 2; h++) begin
      int last;
      last = -1;
      for (int k = 0; k < source.slots && k < SLOTS; k++) begin
        if (source.slot_count_of[k][0] == h[0]) begin
          last = k;
        end
      end
      if (last >= 0) begin
        expect_history_flags(h, last);
      end
    end
  endtask

  task automatic expect_commit_state(input bit pending, input bit settled, input string where);
    master.expect_word(STATUS, 32'h43, {30'd0, settled, pending}, where);
  endtask

  // Commits the set of slot s right after slot s-2 starts. Slot s-2 has fewer
  // than three symbols, so the deriver has not reached it when slot s-1 starts,
  // and the load must wait for slot s. The first beat of slot s is held for a
  // moment, and the slot starts before it are left as the case times them.
  localparam int SETTLE_READ_DELAY = 16;
  localparam int LOAD_READS = 8;

  task automatic host_commit_waits();
    int previous_load;
    logic [31:0] data;
    previous_load = 0;
    for (int s = 1; s < source.slots && s < SLOTS; s++) begin
      int reads;
      if (config_in_slot[s] == 0) begin
        continue;
      end
      if (s < 2 || s - 2 < previous_load || source.slot_symbols[s-2] >= 3 ||
          source.slot_symbols[s-1] < 3) begin
        report($sformatf("%s sets slot %0d, which does not follow a short slot and then a long one",
                         case_name, s));
        source.hold_slot[s]--;
        continue;
      end

      wait_slot_started(s - 2);
      repeat (SETTLE_READ_DELAY) @(negedge reg_clk);
      expect_commit_state(0, 0, $sformatf("STATUS right after the start of slot %0d", s - 2));
      write_config(s, 0, config_in_slot[s]);
      commit();
      expect_commit_state(1, 0, $sformatf("STATUS after the commit for slot %0d", s));

      wait_slot_started(s - 1);
      repeat (SETTLE_READ_DELAY) @(negedge reg_clk);
      expect_commit_state(1, 0, $sformatf("STATUS after the start of slot %0d, which follows %0d symbol%s of slot %0d",
                                          s - 1, source.slot_symbols[s-2],
                                          source.slot_symbols[s-2] == 1 ? "" : "s", s - 2));

      while (source.waiting_slot != s) begin
        @(negedge core_clk);
      end
      expect_commit_state(1, 1, $sformatf("STATUS before the start of slot %0d", s));
      source.hold_slot[s]--;
      wait_slot_started(s);
      reads = 0;
      do begin
        master.read_word(STATUS, data);
        expect_no_overrun(data, $sformatf("after the start of slot %0d", s));
        reads++;
      end while (data[COMMIT_PENDING] && reads < LOAD_READS);
      if (data[COMMIT_PENDING] || data[SETTLED]) begin
        report($sformatf("STATUS after the start of slot %0d read 0x%08h after %0d reads, expected commit_pending and settled low",
                         s, data, reads));
      end
      $display("NOTE set of slot %0d committed in slot %0d, held through the start of slot %0d and loaded at slot %0d",
               s, s - 2, s - 1, s);
      previous_load = s;
    end
  endtask

  task automatic commit_after_short_slots();
    wait_core_ready();
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    load_case("short_slots", 1);
    sink.ready_pattern = READY_HIGH;
    start_case();
    fork
      source.run();
      host_commit_waits();
      host_history();
    join
    wait_output_complete();
    check_no_stall();
    expect_last_slot_flags();
    master.expect_word(STATUS, '1, 32'h1 << SETTLED, "STATUS at the end of short_slots");
  endtask

  // Symbols of more than 16 in a slot
  localparam int LONG_SLOT_FIRST = 16;
  localparam int LONG_SLOT_SYMBOLS = 64;
  localparam int BUFFER_WAIT_CYCLES = 100;
  localparam int BUFFER_WAIT_LIMIT = 5000;
  localparam logic [31:0] STICKY_BITS = 32'h0000_007c;
  localparam int OVERRUN_SYMBOL_TONES = 40;

  // Input beat that starts symbol n of the loaded case
  function automatic int first_beat_of(input int symbol);
    int count;
    count = 0;
    for (int i = 0; i < source.beats; i++) begin
      if (source.beat_symbol_start[i]) begin
        if (count == symbol) begin
          return i;
        end
        count++;
      end
    end
    return -1;
  endfunction

  task automatic wait_output_through(input int symbol);
    int count;
    int beats;
    count = 0;
    beats = sink.expected_beats;
    for (int b = 0; b < sink.expected_beats; b++) begin
      if (sink.words[3*b][16]) begin
        if (count == symbol + 1) begin
          beats = b;
          break;
        end
        count++;
      end
    end
    while (sink.received < beats) begin
      @(negedge core_clk);
    end
  endtask

  task automatic expect_position(input int beat, input string where);
    master.expect_word(POSITION, '1, source.beat_position[beat], $sformatf("POSITION %s", where));
  endtask

  task automatic wait_beat_waiting(input int beat);
    while (source.waiting_beat != beat) begin
      @(negedge core_clk);
    end
  endtask

  // Releases a held first beat so that the port takes it offset cycles after
  // csr_req of a write rises, as commit_at_slot_start does for a commit. The
  // symbol before it must be closed, so that the beat starts its symbol at once.
  task automatic write_at_symbol_start(input int beat, input int offset, input logic [11:0] word,
                                       input logic [31:0] data);
    longint start;
    longint target;
    wait_beat_waiting(beat);
    @(negedge reg_clk);
    start = cycle;
    target = start + reg_ratio + offset;
    source.beat_release_cycle[beat] = target;
    source.hold_beat[beat] = 0;
    master.write_word(word, data);
    if (master.request_cycle != start + reg_ratio) begin
      report($sformatf("write request rose at cycle %0d, not %0d", master.request_cycle,
                       start + reg_ratio));
    end
    while (source.taken <= beat) begin
      @(negedge core_clk);
    end
    if (source.beat_taken_cycle[beat] != target) begin
      report($sformatf("input beat %0d taken at cycle %0d, not %0d", beat,
                       source.beat_taken_cycle[beat], target));
    end
  endtask

  // Slot 1 of long_slots wraps its symbol numbers at its symbols 16, 32 and 48,
  // counted from 0. The first of these closes a short symbol 15, after a
  // discarded first beat, and waits for a buffer while out_ready is low. The
  // host clears the bit one cycle after the second event and in the cycle of
  // the third, which follows a burst end. The calibrated offset puts a write
  // into the slot start cycle, which is also the cycle of the event.
  task automatic host_long_slots(input int offset);
    int held;
    int wrapped;
    int after;
    int late;
    int restart;
    int stalls;
    int waited;
    held = first_beat_of(LONG_SLOT_FIRST + 15);
    wrapped = first_beat_of(LONG_SLOT_FIRST + 16);
    after = first_beat_of(LONG_SLOT_FIRST + 17);
    late = first_beat_of(LONG_SLOT_FIRST + 32);
    restart = first_beat_of(LONG_SLOT_FIRST + 48);

    // A slot start after exactly 16 symbols. Once symbol 13 has left, the
    // trackers have the totals of symbol 14, so the slot's first beat closes
    // symbol 15 at once and the read after it sees the start.
    while (source.waiting_slot != 1) begin
      @(negedge core_clk);
    end
    wait_output_through(LONG_SLOT_FIRST - 3);
    expect_position(source.taken - 1, "after the sixteenth symbol of slot 0");
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL,
                       "STATUS after the sixteenth symbol of slot 0");
    source.hold_slot[1]--;
    wait_slot_started(1);
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL, "STATUS after the start of slot 1");

    // Symbol 16 of slot 1 waits for a buffer
    wait_beat_waiting(held);
    wait_output_through(LONG_SLOT_FIRST + 12);
    sink.hold = 1;
    source.hold_beat[held] = 0;
    wait_beat_waiting(wrapped);
    expect_position(wrapped - 1, "after a discarded first beat at symbol 15 of slot 1");
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL | 32'h1 << INDEX_ERROR,
                       "STATUS after a discarded first beat at symbol 15 of slot 1");
    stalls = source.stall_cycles;
    source.hold_beat[wrapped] = 0;
    waited = 0;
    while (source.stall_cycles < stalls + BUFFER_WAIT_CYCLES && waited < BUFFER_WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (source.stall_cycles < stalls + BUFFER_WAIT_CYCLES) begin
      report("the first beat of symbol 16 of slot 1 found a free buffer with out_ready low");
    end
    expect_position(wrapped - 1, "while symbol 16 of slot 1 waits for a buffer");
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL | 32'h1 << INDEX_ERROR,
                       "STATUS while symbol 16 of slot 1 waits for a buffer");
    sink.hold = 0;
    wait_beat_waiting(after);
    expect_position(after - 1, "after the seventeenth symbol of slot 1");
    master.expect_word(STATUS, STICKY_BITS,
                       32'h1 << HISTORY_OVERRUN | 32'h1 << SHORT_SYMBOL | 32'h1 << INDEX_ERROR,
                       "STATUS after the seventeenth symbol of slot 1");

    // Only a write of 1 to bit 6 of STATUS clears the bit
    master.write_word(STATUS, 32'h1 << SHORT_SYMBOL | 32'h1 << INDEX_ERROR);
    master.write_word(ID, 32'h1 << HISTORY_OVERRUN);
    master.write_word(CONTROL, 32'h1 << HISTORY_OVERRUN);
    master.write_word(POSITION, 32'h1 << HISTORY_OVERRUN);
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << HISTORY_OVERRUN,
                       "STATUS after writes of other STATUS bits and of bit 6 elsewhere");
    master.write_word(STATUS, 32'h1 << HISTORY_OVERRUN);
    master.expect_word(STATUS, STICKY_BITS, 32'd0, "STATUS after a clear of history_overrun");
    source.hold_beat[after] = 0;

    // A clear one cycle after the event
    wait_beat_waiting(late);
    wait_output_through(LONG_SLOT_FIRST + 30);
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL,
                       "STATUS after a full symbol 31 of slot 1");
    write_at_symbol_start(late, offset - 1, STATUS, 32'h1 << HISTORY_OVERRUN);
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL,
                       "STATUS after a clear one cycle after the start of symbol 32 of slot 1");

    // A clear in the cycle of the event, after a burst end
    wait_beat_waiting(restart);
    wait_output_through(LONG_SLOT_FIRST + 47);
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << SHORT_SYMBOL,
                       "STATUS after a burst end at symbol 47 of slot 1");
    write_at_symbol_start(restart, offset, STATUS, 32'h1 << HISTORY_OVERRUN);
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << HISTORY_OVERRUN | 32'h1 << SHORT_SYMBOL,
                       "STATUS after a clear in the cycle of the start of symbol 48 of slot 1");
    $display("NOTE history_overrun checked around symbols 16, 32 and 48 of slot 1 of long_slots");
  endtask

  // Writes of bit 6 to CONTROL and to every staging register must leave
  // history_overrun set. Each write is read back, so that it is seen to land.
  task automatic overrun_kept_by_other_writes(input logic [31:0] flags);
    logic [11:0] word;
    logic [31:0] mask;
    logic [31:0] reset_value;
    master.write_word(CONTROL, 32'h1 << HISTORY_OVERRUN);
    master.expect_word(STATUS, STICKY_BITS, flags, "STATUS after a write of bit 6 to CONTROL");
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      config_register(i, word, mask, reset_value);
      master.write_word(word, 32'h1 << HISTORY_OVERRUN);
      master.expect_word(word, '1, (32'h1 << HISTORY_OVERRUN) & mask,
                         $sformatf("register 0x%03h after a write of bit 6", word));
      master.expect_word(STATUS, STICKY_BITS, flags,
                         $sformatf("STATUS after a write of bit 6 to register 0x%03h", word));
    end
    $display("NOTE history_overrun kept through writes of bit 6 to CONTROL and %0d staging registers",
             CONFIG_REGISTERS);
  endtask

  // Seventeen short symbols after a core reset, in a slot or with no slot
  // start at all, where they are numbered from 0 in slot 65,535. The
  // sixteenth leaves history_overrun clear and the seventeenth sets it. A
  // stray in_slot_first on a tone of symbol 15 only sets marker_error.
  task automatic seventeen_symbols(input bit slot_marker, input int stray_symbol, input string what);
    int wrapped;
    logic [31:0] flags;
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready();
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    source.load_short_symbols(17, OVERRUN_SYMBOL_TONES, slot_marker, stray_symbol);
    source.clear_run_state();
    wrapped = first_beat_of(16);
    source.hold_beat[wrapped] = 1;
    flags = 32'h1 << SETTLED | 32'h1 << SHORT_SYMBOL;
    if (stray_symbol >= 0) begin
      flags = flags | 32'h1 << MARKER_ERROR;
    end
    sink.start(0);
    fork
      source.run();
      begin
        wait_beat_waiting(wrapped);
        expect_position(wrapped - 1, $sformatf("after the sixteenth symbol %s", what));
        master.expect_word(STATUS, '1, flags, $sformatf("STATUS after the sixteenth symbol %s", what));
        source.hold_beat[wrapped] = 0;
      end
    join

    // The last beat is taken only after its symbol has started
    expect_position(source.beats - 1, $sformatf("after the seventeenth symbol %s", what));
    master.expect_word(STATUS, '1, flags | 32'h1 << HISTORY_OVERRUN,
                       $sformatf("STATUS after the seventeenth symbol %s", what));
  endtask

  task automatic long_slots_checks(input int offset);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready();
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    master.expect_word(STATUS, '1, 32'h1 << SETTLED, "STATUS before long_slots");

    load_case("long_slots", 1);
    if (source.slots != 2 || source.slot_symbols[0] != LONG_SLOT_FIRST ||
        source.slot_symbols[1] != LONG_SLOT_SYMBOLS) begin
      report($sformatf("long_slots has %0d slots, not slots of %0d and %0d symbols", source.slots,
                       LONG_SLOT_FIRST, LONG_SLOT_SYMBOLS));
      return;
    end
    source.hold_slot[1]++;
    source.hold_beat[first_beat_of(LONG_SLOT_FIRST + 15)] = 1;
    source.hold_beat[first_beat_of(LONG_SLOT_FIRST + 16)] = 1;
    source.hold_beat[first_beat_of(LONG_SLOT_FIRST + 17)] = 1;
    source.hold_beat[first_beat_of(LONG_SLOT_FIRST + 32)] = 1;
    source.hold_beat[first_beat_of(LONG_SLOT_FIRST + 48)] = 1;
    master.turnaround = 0;
    sink.ready_pattern = READY_HIGH;
    sink.start(1);
    fork
      source.run();
      host_long_slots(offset);
    join
    wait_output_complete();

    // The bit stays set through symbol 15 of the last wrap, and the core reset clears it
    master.expect_word(STATUS, STICKY_BITS, 32'h1 << HISTORY_OVERRUN | 32'h1 << SHORT_SYMBOL,
                       "STATUS at the end of long_slots");
    expect_position(source.beats - 1, "at the end of long_slots");
    expect_history_flags(0, 0);
    read_history(0, history_count);
    expect_last_slot_flags();
    overrun_kept_by_other_writes(32'h1 << HISTORY_OVERRUN | 32'h1 << SHORT_SYMBOL);
    core_reset_pulse(CORE_RESET_CYCLES);
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET, "STATUS after a core reset at symbol 15");
    master.expect_word(POSITION, '1, POSITION_AFTER_RESET, "POSITION after a core reset at symbol 15");
    expect_config_reset("after the core reset at symbol 15");

    // A symbol without in_slot_first right after the reset
    wait_core_ready();
    source.load_first_beat(0);
    source.clear_run_state();
    sink.start(0);
    source.run();
    repeat (100) begin
      @(negedge core_clk);
    end
    master.expect_word(STATUS, '1, STATUS_AFTER_RESET,
                       "STATUS after a symbol without in_slot_first right after a core reset");
    expect_position(0, "after a symbol without in_slot_first right after a core reset");

    seventeen_symbols(0, -1, "from a core reset without a slot start");
    seventeen_symbols(1, 15, "of a slot with a stray in_slot_first in symbol 15");
    $display("NOTE history_overrun checked after 17 symbols without a slot start and after a stray in_slot_first");
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    master.expect_word(ID, '1, ID_VALUE, "ID after long_slots");
  endtask

  task automatic test_registers();
    int offset;
    logic [31:0] low_before;
    logic [31:0] high_before;
    logic [31:0] low_after;
    logic [31:0] high_after;
    logic [7:0] word;
    register_map_checks();
    calibrate_commit(offset);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_ready();

    load_case("registers", 1);
    for (int k = 0; k < source.slots && k < SLOTS; k++) begin
      source.hold_slot[k]++;
    end
    for (int k = 1; k < source.slots && k < SLOTS; k++) begin
      if (config_in_slot[k] > 0) begin
        source.hold_slot[k]++;
      end
    end
    master.write_word(STATUS, 32'h1 << CORE_RESET);
    program_before_traffic();
    if (config_in_slot[0] > 0) begin
      master.expect_word(STATUS, 32'h1 << COMMIT_PENDING | 32'h1 << HISTORY_OVERRUN,
                         32'h1 << COMMIT_PENDING, "commit_pending before traffic");
    end
    sink.ready_pattern = READY_HIGH;
    sink.start(1);
    fork
      source.run();
      host_registers(offset);
    join
    wait_output_complete();

    expect_last_slot_flags();
    master.expect_word(STATUS, '1, 32'h1 << SETTLED, "STATUS at the end of registers");

    word = history_count > 0 ? history_address(0) : 8'd0;
    master.read_word(HISTORY_LOW + 12'(2 * word), low_before);
    master.read_word(HISTORY_HIGH + 12'(2 * word), high_before);
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_history_cleared();
    master.read_word(HISTORY_LOW + 12'(2 * word), low_after);
    master.read_word(HISTORY_HIGH + 12'(2 * word), high_after);
    if (low_after !== low_before || high_after !== high_before) begin
      report($sformatf("tap store word 0x%02h changed across a core reset: %08h_%08h, then %08h_%08h",
                       word, high_before, low_before, high_after, low_after));
    end

    commit_after_short_slots();
    long_slots_checks(offset);
  endtask

  // Main sequence
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    source.random_state = source.random_state ^ (32'(seed) * 32'h85eb_ca6b);
    sink.random_state = sink.random_state ^ (32'(seed) * 32'hc2b2_ae35);
    void'(next_random());

    repeat (100) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1;
    after_reg_edge();
    reg_rst_n = 1;
    started = 1;
    sink.start(1);
    repeat (20) @(negedge core_clk);
    $display("NOTE run %s, seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed,
             core_period_ns, REG_PERIOD_NS);

    case (test_name)
      "workload": test_workload();
      "early_late": run_plain_case("early_late", READY_HIGH);
      "stalls": test_stalls();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "resets_together": test_resets_together();
      "saturation": run_plain_case("saturation", READY_HIGH);
      "zero_clusters": run_plain_case("zero_clusters", READY_HIGH);
      "band_edge": run_plain_case("band_edge", READY_HIGH);
      "malformed": test_malformed();
      "no_noise": test_no_noise();
      default: report($sformatf("unknown test '%s'", test_name));
    endcase

    begin
      int total;
      total = errors + source.errors + sink.errors + master.errors;
      $display("FIGURE cycles %0d", cycle);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors (bench %0d, tone input %0d, tone output %0d, register port %0d)",
                 test_name, total, errors, source.errors, sink.errors, master.errors);
      end
    end
    $finish;
  end
endmodule
