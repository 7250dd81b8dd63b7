// Checks of the shared arithmetic engine and of the tap queue deadline
//
// Each queue push is matched to the symbol whose totals made it final, and its
// latency from that symbol's last tone on the stream is printed as an ENGINE
// line. A violation prints an ENGINE line and stops the simulation with $error.
module engine_monitor
  import ussela_pnt_pkg::*;
  #(
    parameter int CLIENTS = 3,
    parameter int DEADLINE = 1000,
    parameter int CLOSE_SPACING = 250
  )
  (
    input logic               clock,
    input logic               reset,
    input logic [CLIENTS-1:0] engine_request,
    input logic [CLIENTS-1:0] engine_grant,
    input logic [CLIENTS-1:0] engine_issue,
    input logic               result_valid,
    input logic               inverse_valid,
    input logic [LAYERS-1:0]  totals_valid,
    input logic [LAYERS-1:0]  totals_ready,
    input logic [LAYERS-1:0]  taps_valid,
    input logic [LAYERS-1:0]  taps_ready,
    input logic               queue_valid,
    input logic               queue_ready,
    input symbol_tag_t        queue_tag,
    input logic               stream_valid,
    input logic               stream_has_tone,
    input logic               stream_end,
    input symbol_tag_t        stream_tag
  );

  localparam int DERIVER = CLIENTS - 1;
  localparam int HISTORY = 4;

  // One ended symbol that waits for its push. A short symbol ends on a close
  // beat after its last tone, so both cycles are kept.
  typedef struct {
    symbol_tag_t tag;
    longint      tone_cycle;
    longint      end_cycle;
    longint      gap;
    longint      queue_stalls;
  } ended_symbol_t;

  longint             cycle = 0;
  bit                 reset_seen = 0;
  int                 outstanding [CLIENTS];
  int                 passes [CLIENTS];
  longint             busy_cycles [CLIENTS];
  logic [CLIENTS-1:0] request_before = '0;
  logic [CLIENTS-1:0] grant_before = '0;
  ended_symbol_t      waiting [$];
  symbol_tag_t        pushed [$];
  longint             previous_tone_cycle = -1;
  longint             tone_cycle = -1;
  longint             tone_stalls = 0;
  longint             queue_stalls = 0;

  // Figures of the run
  int     core_resets = 0;
  int     pushes = 0;
  int     smoothed_pushes = 0;
  int     filtered_pushes = 0;
  int     single_pushes = 0;
  int     late_close = 0;
  int     late_queue = 0;
  int     late_open = 0;
  int     violations = 0;
  int     deriver_contended = 0;
  longint max_latency = -1;
  longint max_closed_latency = -1;
  string  max_symbol = "none";

  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      outstanding[c] = 0;
      passes[c] = 0;
      busy_cycles[c] = 0;
    end
  end

  function automatic string client_name(input int c);
    if (c == DERIVER) begin
      return "deriver";
    end
    return $sformatf("tracker%0d", c);
  endfunction

  function automatic string symbol_name(input symbol_tag_t tag);
    return $sformatf("%0d/%0d", tag.slot, tag.symbol);
  endfunction

  function automatic string flag_name(input symbol_tag_t tag);
    string flags;
    flags = "";
    if (tag.slot_first) begin
      flags = {flags, "S"};
    end
    if (tag.restart) begin
      flags = {flags, "R"};
    end
    if (tag.burst_end) begin
      flags = {flags, "E"};
    end
    if (flags == "") begin
      flags = "-";
    end
    return flags;
  endfunction

  task automatic violation(input string check, input string detail);
    violations++;
    $display("ENGINE violation check=%s cycle=%0d %s", check, cycle, detail);
    $error("engine monitor: %s at cycle %0d: %s", check, cycle, detail);
  endtask

  // Push of one queue entry
  task automatic take_push();
    int            found;
    ended_symbol_t reference;
    string         kind;
    string         cause;
    longint        latency;
    longint        closed_latency;
    longint        close_wait;
    longint        queue_wait;

    found = -1;
    for (int i = 0; i < waiting.size(); i++) begin
      if (waiting[i].tag == queue_tag) begin
        found = i;
        break;
      end
    end

    if (found < 0) begin
      foreach (pushed[i]) begin
        if (pushed[i] == queue_tag) begin
          found = -2;
        end
      end
      if (found == -2) begin
        violation("second_push", $sformatf("symbol=%s flags=%s", symbol_name(queue_tag), flag_name(queue_tag)));
      end else begin
        violation("push_without_symbol", $sformatf("symbol=%s flags=%s", symbol_name(queue_tag), flag_name(queue_tag)));
      end
      return;
    end

    // Every ended symbol gets exactly one push, in stream order
    if (found > 0) begin
      violation("symbol_skipped", $sformatf("symbol=%s pushed before symbol=%s",
                                            symbol_name(queue_tag), symbol_name(waiting[0].tag)));
    end

    // A burst-end symbol's own filtered set, else the set smoothed by the next symbol
    if (queue_tag.burst_end) begin
      reference = waiting[found];
      kind = queue_tag.restart ? "single" : "filtered";
    end else if (found + 1 < waiting.size()) begin
      reference = waiting[found + 1];
      kind = "smoothed";
    end else begin
      violation("push_before_totals", $sformatf("symbol=%s pushed before the next symbol ended",
                                                symbol_name(queue_tag)));
      return;
    end

    latency = cycle - reference.tone_cycle;
    closed_latency = cycle - reference.end_cycle;
    close_wait = reference.end_cycle - reference.tone_cycle;
    queue_wait = queue_stalls - reference.queue_stalls;

    // Causes of a late push. A short symbol sent less than CLOSE_SPACING
    // cycles behind the one before waits for the engine. A short symbol also
    // stays open until the next first beat arrives.
    cause = "on_time";
    if (latency > DEADLINE) begin
      if (queue_wait > 0 && latency - queue_wait <= DEADLINE) begin
        cause = "queue_full";
        late_queue++;
      end else if (reference.gap >= 0 && reference.gap < CLOSE_SPACING) begin
        cause = "close_short";
        late_close++;
      end else if (close_wait > 0 && closed_latency <= DEADLINE) begin
        cause = "open_short";
        late_open++;
      end else begin
        cause = "deadline";
      end
    end

    $display("ENGINE push cycle=%0d kind=%s symbol=%s flags=%s buffer=%0d reference=%s reference_flags=%s reference_last=%0d gap=%0d close_wait=%0d latency=%0d closed_latency=%0d queue_wait=%0d cause=%s",
             cycle, kind, symbol_name(queue_tag), flag_name(queue_tag), queue_tag.buffer,
             symbol_name(reference.tag), flag_name(reference.tag), reference.tag.last_index,
             reference.gap, close_wait, latency, closed_latency, queue_wait, cause);

    if (cause == "deadline") begin
      violation("deadline", $sformatf("symbol=%s latency=%0d gap=%0d", symbol_name(queue_tag), latency, reference.gap));
    end

    pushes++;
    case (kind)
      "single": single_pushes++;
      "filtered": filtered_pushes++;
      default: smoothed_pushes++;
    endcase
    if (latency > max_latency) begin
      max_latency = latency;
      max_symbol = symbol_name(queue_tag);
    end
    if (closed_latency > max_closed_latency) begin
      max_closed_latency = closed_latency;
    end

    for (int i = 0; i <= found; i++) begin
      void'(waiting.pop_front());
    end
    pushed.push_back(queue_tag);
    if (pushed.size() > HISTORY) begin
      void'(pushed.pop_front());
    end
  endtask

  always @(posedge clock) begin
    cycle++;

    if (reset) begin
      reset_seen = 1;
      for (int c = 0; c < CLIENTS; c++) begin
        outstanding[c] = 0;
      end
      request_before = '0;
      grant_before = '0;
      waiting.delete();
      pushed.delete();
      previous_tone_cycle = -1;
      tone_cycle = -1;
    end else if (reset_seen) begin

      // Exclusive use
      if ($countones(engine_grant) > 1) begin
        violation("one_grant", $sformatf("grant=%b", engine_grant));
      end
      if ((result_valid || inverse_valid) && engine_grant == '0) begin
        violation("result_without_grant", $sformatf("result_valid=%b inverse_valid=%b", result_valid, inverse_valid));
      end
      if (result_valid && inverse_valid) begin
        violation("two_results", "result_valid and inverse_valid together");
      end

      for (int c = 0; c < CLIENTS; c++) begin
        if (engine_issue[c] && !engine_grant[c]) begin
          violation("issue_without_grant", $sformatf("client=%s", client_name(c)));
        end
        if (request_before[c] && !engine_request[c] && outstanding[c] != 0) begin
          violation("request_fell_in_flight", $sformatf("client=%s outstanding=%0d", client_name(c), outstanding[c]));
        end
        if (grant_before[c] && !engine_grant[c] && outstanding[c] != 0) begin
          violation("grant_lost_in_flight", $sformatf("client=%s outstanding=%0d", client_name(c), outstanding[c]));
        end
        if (engine_grant[c] && !grant_before[c]) begin
          passes[c]++;
        end
        if (engine_grant[c]) begin
          busy_cycles[c]++;
        end
      end

      // Arbitration between the deriver and a tracker
      if (engine_grant == '0 && engine_request[DERIVER] && engine_request[DERIVER-1:0] != '0) begin
        deriver_contended++;
      end

      // Operations in flight, per owner
      for (int c = 0; c < CLIENTS; c++) begin
        if (engine_grant[c] && (result_valid || inverse_valid)) begin
          if (outstanding[c] == 0) begin
            violation("result_not_in_flight", $sformatf("client=%s", client_name(c)));
          end
          outstanding[c] = outstanding[c] - int'(result_valid) - int'(inverse_valid);
        end
        if (engine_issue[c] && engine_grant[c]) begin
          outstanding[c]++;
        end
      end

      // No overtaking
      for (int l = 0; l < LAYERS; l++) begin
        if (taps_valid[l] && engine_request[l]) begin
          violation("request_with_set_offered", $sformatf("client=%s", client_name(l)));
        end
        if (taps_valid[l] && totals_valid[l] && totals_ready[l]) begin
          violation("totals_with_set_offered", $sformatf("client=%s", client_name(l)));
        end
        if (taps_valid[l] && taps_ready[l] && !engine_grant[DERIVER]) begin
          violation("set_taken_outside_grant", $sformatf("client=%s", client_name(l)));
        end
      end
      if ((taps_valid & taps_ready) != '0 && (taps_valid & taps_ready) != '1) begin
        violation("sets_taken_apart", $sformatf("taken=%b", taps_valid & taps_ready));
      end

      // Symbol ends and queue pushes
      if (stream_valid && stream_has_tone) begin
        tone_cycle = cycle;
        tone_stalls = queue_stalls;
      end
      if (stream_valid && stream_end) begin
        waiting.push_back('{stream_tag, tone_cycle, cycle,
                            (previous_tone_cycle < 0) ? -1 : tone_cycle - previous_tone_cycle, tone_stalls});
        previous_tone_cycle = tone_cycle;
      end
      if (queue_valid && queue_ready) begin
        take_push();
      end
      if (queue_valid && !queue_ready) begin
        queue_stalls++;
      end

      request_before = engine_request;
      grant_before = engine_grant;
    end
  end

  // Count each core reset once, from its rising edge
  logic reset_before = 1'b0;

  always @(posedge clock) begin
    if (reset && !reset_before) begin
      core_resets++;
    end
    reset_before <= reset;
  end

  final begin
    $display("ENGINE summary passes_tracker0=%0d passes_tracker1=%0d passes_deriver=%0d busy_tracker0=%0d busy_tracker1=%0d busy_deriver=%0d pushes=%0d smoothed=%0d filtered=%0d single=%0d max_latency=%0d max_symbol=%s max_closed_latency=%0d late=%0d late_close_short=%0d late_queue_full=%0d late_open_short=%0d deriver_contended=%0d waiting=%0d core_resets=%0d violations=%0d",
             passes[0], passes[1], passes[DERIVER], busy_cycles[0], busy_cycles[1], busy_cycles[DERIVER],
             pushes, smoothed_pushes, filtered_pushes, single_pushes, max_latency, max_symbol, max_closed_latency,
             late_close + late_queue + late_open, late_close, late_queue, late_open, deriver_contended,
             waiting.size(), core_resets, violations);
  end

endmodule
