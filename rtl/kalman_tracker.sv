// Kalman tracker of one TRP's three taps
//
// For each symbol the tracker forms the observations from the correlator's
// totals, predicts, updates and smooths the three taps, writes the filtered taps
// to the tap store and hands the tap sets to the deriver. The arithmetic runs
// on the shared engine, which the tracker holds from its first phase to the
// end of smoothing. Each phase issues its operations as fast as the engine
// takes them and then waits until every result is written back.
module kalman_tracker
  import ussela_pnt_pkg::*;
  #(
    parameter int TRP = 0
  )
  (
    input  logic          clock,
    input  logic          reset,
    input  logic          scan_enable,
    input  logic          totals_valid,
    output logic          totals_ready,
    input  totals_t       totals,
    input  symbol_tag_t   totals_tag,
    input  trp_config_t   trp_config,
    output logic          taps_valid,
    input  logic          taps_ready,
    output tracked_taps_t taps,
    output symbol_tag_t   taps_tag,
    output logic          store_valid,
    input  logic          store_ready,
    output logic [7:0]    store_address,
    output logic [63:0]   store_data,
    output logic          engine_request,
    input  logic          engine_grant,
    output logic          engine_issue,
    output engine_operation_t engine_operation,
    input  logic          engine_accepting,
    input  logic          result_valid,
    input  logic [5:0]    result_destination,
    input  logic signed [37:0] result,
    input  logic          inverse_valid,
    input  logic [5:0]    inverse_destination,
    input  logic [16:0]   inverse_mantissa,
    input  logic [4:0]    inverse_exponent
  );

  // Reset values of the stage copy, as the interface specification gives them
  localparam logic [2:0][23:0] PROCESS_NOISE_RESET = {24'd256, 24'd256, 24'd4096};
  localparam logic [2:0][23:0] OBSERVATION_NOISE_RESET = {24'd4096, 24'd4096, 24'd1024};

  localparam logic [23:0] VARIANCE_MAX = 24'hFF_FFFF;

  typedef enum logic [4:0] {
    IDLE,
    COUNT_RECIPROCALS,
    CPE_OBSERVATION,
    P_LAG,
    P_OBSERVATION,
    M_LAG,
    M_OBSERVATION,
    TAKE_TOTALS,
    RESTART,
    PREDICT,
    GAIN_RECIPROCALS,
    GAINS,
    UPDATE,
    SMOOTH,
    DELIVER_SMOOTHED,
    ADVANCE,
    STORE
  } phase_t;

  typedef enum logic [3:0] {
    TO_NONE,
    TO_FILTERED_I,
    TO_FILTERED_Q,
    TO_STATE_I,
    TO_STATE_Q,
    TO_LAG,
    TO_PREDICTED,
    TO_VARIANCE,
    TO_GAIN,
    TO_SMOOTHER,
    TO_COUNT
  } target_t;

  typedef struct packed {
    target_t    target;
    logic [1:0] index;
  } destination_t;

  phase_t       phase;
  logic [3:0]   item;
  logic [3:0]   phase_items;
  logic [3:0]   in_flight;
  logic         items_left;
  logic         issue;
  logic         reciprocal_phase;
  logic         phase_done;
  logic         completing;
  logic [1:0]   tap;
  logic [1:0]   part;
  logic [2:0]   word;
  logic         store_load;
  logic         datapath_clock;

  engine_operation_t   next_operation;
  destination_t        next_destination;
  logic                written;
  logic                inverted;
  destination_t        write_destination;
  destination_t        inverse_target;
  logic signed [23:0]  result_signed;
  logic [23:0]         result_unsigned;
  logic [16:0]         result_gain;

  // Tracker state, at full width
  logic signed [23:0]  state_i [3];
  logic signed [23:0]  state_q [3];
  logic signed [23:0]  filtered_i [3];
  logic signed [23:0]  filtered_q [3];
  logic [23:0]         variance [3];
  logic [23:0]         predicted [3];
  logic [16:0]         gain [3];
  logic [4:0]          gain_exponent [3];
  logic [16:0]         smoother_gain [3];
  logic [4:0]          smoother_exponent [3];
  logic [16:0]         count_mantissa [2];
  logic [4:0]          count_exponent [2];
  logic signed [37:0]  lag [2];
  trp_config_t         noise;
  symbol_tag_t         tag;
  symbol_tag_t         previous_tag;
  logic [10:0]         tone_count;
  logic [9:0]          pair_count;
  logic [2:0]          present;

  // usat(rnd(P, 8), 16) from bits 23:7 of P
  function automatic logic [15:0] variance_field(input logic [16:0] value);
    logic [16:0] rounded_value;
    rounded_value = 17'(value[16:1]) + 17'(value[0]);
    variance_field = rounded_value[16] ? 16'hFFFF : rounded_value[15:0];
  endfunction

  // Datapath clock
  clock_gate datapath_gate (
    .clk         (clock),
    .enable      ((phase != IDLE) || reset),
    .test_enable (scan_enable),
    .gated_clk   (datapath_clock)
  );

  // Items per phase
  always_comb begin
    case (phase)
      COUNT_RECIPROCALS: phase_items = 4'd2;
      CPE_OBSERVATION: phase_items = 4'd2;
      P_LAG: phase_items = 4'd4;
      P_OBSERVATION: phase_items = 4'd2;
      M_LAG: phase_items = 4'd4;
      M_OBSERVATION: phase_items = 4'd2;
      PREDICT: phase_items = 4'd3;
      GAIN_RECIPROCALS: phase_items = 4'd6;
      GAINS: phase_items = 4'd6;
      UPDATE: phase_items = 4'd9;
      SMOOTH: phase_items = 4'd6;
      default: phase_items = 4'd0;
    endcase
  end

  assign reciprocal_phase = (phase == COUNT_RECIPROCALS) || (phase == GAIN_RECIPROCALS);
  assign items_left = (phase_items != 4'd0) && (item != phase_items);
  assign issue = items_left && engine_accepting;
  assign written = engine_grant && result_valid;
  assign inverted = engine_grant && inverse_valid;
  assign completing = written || inverted;
  assign phase_done = !items_left && ((in_flight == 4'd0) || ((in_flight == 4'd1) && completing));
  assign word = item[2:0];
  assign present = {pair_count != '0, pair_count != '0, tone_count != '0};

  // Sequencer
  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= IDLE;
      item <= '0;
      tap <= '0;
      part <= '0;
      in_flight <= '0;
      taps_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(issue ? 1 : 0) - 4'(completing ? 1 : 0);

      // Items of the per-tap phases run tap 0, 1, 2 for each part
      if (issue) begin
        item <= item + 4'd1;
        if (tap == 2'd2) begin
          tap <= 2'd0;
          part <= part + 2'd1;
        end else begin
          tap <= tap + 2'd1;
        end
      end

      case (phase)
        IDLE: begin
          if (totals_valid && engine_grant) begin
            phase <= COUNT_RECIPROCALS;
          end
        end

        TAKE_TOTALS: begin
          phase <= totals_tag.restart ? RESTART : PREDICT;
        end

        RESTART: begin
          phase <= ADVANCE;
        end

        SMOOTH: begin
          if (phase_done) begin
            phase <= DELIVER_SMOOTHED;
            taps_valid <= 1'b1;
          end
        end

        DELIVER_SMOOTHED: begin
          if (taps_ready) begin
            phase <= ADVANCE;
            taps_valid <= 1'b0;
          end
        end

        ADVANCE: begin
          phase <= STORE;
          item <= '0;
          taps_valid <= tag.burst_end;
        end

        STORE: begin
          if (taps_valid && taps_ready) begin
            taps_valid <= 1'b0;
          end
          if (store_load) begin
            store_valid <= 1'b1;
            item <= item + 4'd1;
          end else if (store_ready) begin
            store_valid <= 1'b0;
          end
          if (word == 3'd4 && !store_valid && !taps_valid) begin
            phase <= IDLE;
          end
        end

        default: begin
          if (phase_done) begin
            phase <= phase_t'(phase + 5'd1);
            item <= '0;
            tap <= '0;
            part <= '0;
          end
        end
      endcase
    end
  end

  // The totals are read in place and taken once the observations are formed
  assign totals_ready = (phase == TAKE_TOTALS);

  // The engine is held from the totals to the end of smoothing
  assign engine_request = ((phase == IDLE) && totals_valid) || ((phase != IDLE) && (phase <= SMOOTH));
  assign engine_issue = issue;
  assign engine_operation = next_operation;

  // Next operation, from the phase and the item. The engine registers each
  // operation before the adders that form its operands. The multiplicand is
  // left - right, which also gives the negated products, and the divisor is
  // left + right.
  always_comb begin
    next_operation = '0;
    next_operation.multiply = !reciprocal_phase;
    next_operation.last_pass = 2'd1;
    next_destination = '{TO_NONE, 2'd0};
    next_operation.format = FORMAT_SIGNED_24;

    case (phase)
      COUNT_RECIPROCALS: begin
        next_operation.left = item[0] ? 38'(totals.n1) : 38'(totals.n0);
        next_destination = '{TO_COUNT, 2'(item[0])};
      end

      // z0 = A0 / (2 N0)
      CPE_OBSERVATION: begin
        next_operation.left = item[0] ? 38'(totals.a0_q) : 38'(totals.a0_i);
        next_operation.value = 24'(count_mantissa[0]);
        next_operation.shift = 6'(count_exponent[0]) + 6'd9;
        next_destination = '{item[0] ? TO_FILTERED_Q : TO_FILTERED_I, 2'd0};
      end

      // D = Ap 2^8 - z0 C, each component from two products in a row
      P_LAG: begin
        next_operation.accumulate = item[0];
        next_operation.format = FORMAT_RAW;
        case (item[1:0])
          2'd0: begin
            next_operation.left = 38'(filtered_q[0]);
            next_operation.value = 24'(totals.c_q);
            next_operation.addend = 41'(totals.ap_i) <<< 8;
          end
          2'd1: begin
            next_operation.right = 26'(filtered_i[0]);
            next_operation.value = 24'(totals.c_i);
            next_destination = '{TO_LAG, 2'd0};
          end
          2'd2: begin
            next_operation.right = 26'(filtered_i[0]);
            next_operation.value = 24'(totals.c_q);
            next_operation.addend = 41'(totals.ap_q) <<< 8;
          end
          default: begin
            next_operation.right = 26'(filtered_q[0]);
            next_operation.value = 24'(totals.c_i);
            next_destination = '{TO_LAG, 2'd1};
          end
        endcase
      end

      // D = Am 2^8 - z0 conj(C)
      M_LAG: begin
        next_operation.accumulate = item[0];
        next_operation.format = FORMAT_RAW;
        case (item[1:0])
          2'd0: begin
            next_operation.right = 26'(filtered_q[0]);
            next_operation.value = 24'(totals.c_q);
            next_operation.addend = 41'(totals.am_i) <<< 8;
          end
          2'd1: begin
            next_operation.right = 26'(filtered_i[0]);
            next_operation.value = 24'(totals.c_i);
            next_destination = '{TO_LAG, 2'd0};
          end
          2'd2: begin
            next_operation.left = 38'(filtered_i[0]);
            next_operation.value = 24'(totals.c_q);
            next_operation.addend = 41'(totals.am_q) <<< 8;
          end
          default: begin
            next_operation.right = 26'(filtered_q[0]);
            next_operation.value = 24'(totals.c_i);
            next_destination = '{TO_LAG, 2'd1};
          end
        endcase
      end

      // zp and zm = D / (2 N1)
      P_OBSERVATION, M_OBSERVATION: begin
        next_operation.left = lag[item[0]];
        next_operation.last_pass = 2'd2;
        next_operation.value = 24'(count_mantissa[1]);
        next_operation.shift = 6'(count_exponent[1]) + 6'd17;
        next_destination = '{item[0] ? TO_FILTERED_Q : TO_FILTERED_I, (phase == P_OBSERVATION) ? 2'd1 : 2'd2};
      end

      // Pp = usat(P + Q, 24)
      PREDICT: begin
        next_operation.left = 38'(variance[tap]);
        next_operation.value = 24'd1;
        next_operation.addend = 41'(noise.process_noise[tap]);
        next_destination = '{TO_PREDICTED, tap};
        next_operation.format = FORMAT_UNSIGNED_24;
      end

      // reciprocal(Pp + R) for the gain, reciprocal(Pp) for the smoother
      GAIN_RECIPROCALS: begin
        next_operation.left = 38'(predicted[tap]);
        if (part == 2'd0) begin
          next_operation.right = 26'(noise.observation_noise[tap]);
          next_destination = '{TO_GAIN, tap};
        end else begin
          next_destination = '{TO_SMOOTHER, tap};
        end
      end

      // K = min(rnd(Pp ys, es), 1), G = min(rnd(P yp, ep), 1)
      GAINS: begin
        next_operation.format = FORMAT_GAIN;
        if (part == 2'd0) begin
          next_operation.left = 38'(predicted[tap]);
          next_operation.value = 24'(gain[tap]);
          next_operation.shift = 6'(gain_exponent[tap]);
          next_destination = '{TO_GAIN, tap};
        end else begin
          next_operation.left = 38'(variance[tap]);
          next_operation.value = 24'(smoother_gain[tap]);
          next_operation.shift = 6'(smoother_exponent[tap]);
          next_destination = '{TO_SMOOTHER, tap};
        end
      end

      // xn = x + rnd(K (z - x), 16) and Pn = rnd(Pp (1 - K), 16)
      UPDATE: begin
        next_operation.value = 24'(gain[tap]);
        next_operation.shift = 6'd16;
        if (part == 2'd2) begin
          next_operation.right = 26'(predicted[tap]);
          next_operation.addend = 41'(predicted[tap]) <<< 16;
          next_destination = '{TO_VARIANCE, tap};
          next_operation.format = FORMAT_UNSIGNED_24;
        end else begin
          next_operation.left = 38'(part[0] ? filtered_q[tap] : filtered_i[tap]);
          next_operation.right = 26'(part[0] ? state_q[tap] : state_i[tap]);
          next_operation.addend = 41'(part[0] ? state_q[tap] : state_i[tap]) <<< 16;
          next_destination = '{part[0] ? TO_FILTERED_Q : TO_FILTERED_I, tap};
        end
      end

      // xs = x + rnd(G (xn - x), 16)
      SMOOTH: begin
        next_operation.value = 24'(smoother_gain[tap]);
        next_operation.shift = 6'd16;
        next_operation.left = 38'(part[0] ? filtered_q[tap] : filtered_i[tap]);
        next_operation.right = 26'(part[0] ? state_q[tap] : state_i[tap]);
        next_operation.addend = 41'(part[0] ? state_q[tap] : state_i[tap]) <<< 16;
        next_destination = '{part[0] ? TO_STATE_Q : TO_STATE_I, tap};
      end

      default: begin
      end
    endcase

    next_operation.destination = next_destination;
  end

  // Results of the engine
  assign write_destination = destination_t'(result_destination);
  assign inverse_target = destination_t'(inverse_destination);
  assign result_signed = result[23:0];
  assign result_unsigned = result[23:0];
  assign result_gain = result[16:0];

  // Stage copy of the noise settings
  always_ff @(posedge datapath_clock) begin
    if (reset) begin
      noise.process_noise <= PROCESS_NOISE_RESET;
      noise.observation_noise <= OBSERVATION_NOISE_RESET;
    end else if (phase == TAKE_TOTALS && totals_tag.slot_first) begin
      noise <= trp_config;
    end
  end

  // Datapath registers
  always_ff @(posedge datapath_clock) begin
    // Writes go tap by tap, since a write through the 2-bit index would
    // give each three-entry array a fourth word in synthesis.
    for (int j = 0; j < 3; j++) begin
      if (written && write_destination.index == 2'(j)) begin
        case (write_destination.target)
          TO_FILTERED_I: filtered_i[j] <= result_signed;
          TO_FILTERED_Q: filtered_q[j] <= result_signed;
          TO_STATE_I: state_i[j] <= result_signed;
          TO_STATE_Q: state_q[j] <= result_signed;
          TO_PREDICTED: predicted[j] <= result_unsigned;
          TO_VARIANCE: variance[j] <= result_unsigned;
          TO_GAIN: gain[j] <= present[j] ? result_gain : '0;
          TO_SMOOTHER: smoother_gain[j] <= result_gain;
          default: begin
          end
        endcase
      end

      if (inverted && inverse_target.index == 2'(j)) begin
        case (inverse_target.target)
          TO_GAIN: begin
            gain[j] <= inverse_mantissa;
            gain_exponent[j] <= inverse_exponent;
          end
          TO_SMOOTHER: begin
            smoother_gain[j] <= inverse_mantissa;
            smoother_exponent[j] <= inverse_exponent;
          end
          default: begin
          end
        endcase
      end
    end

    if (written && write_destination.target == TO_LAG) begin
      lag[write_destination.index[0]] <= result;
    end

    if (inverted && inverse_target.target == TO_COUNT) begin
      count_mantissa[inverse_target.index[0]] <= inverse_mantissa;
      count_exponent[inverse_target.index[0]] <= inverse_exponent;
    end

    if (phase == TAKE_TOTALS) begin
      tag <= totals_tag;
      tone_count <= totals.n0;
      pair_count <= totals.n1;
    end

    // Restart from the observation
    if (phase == RESTART) begin
      for (int j = 0; j < 3; j++) begin
        variance[j] <= present[j] ? noise.observation_noise[j] : VARIANCE_MAX;
      end
    end

    if (phase == ADVANCE) begin
      for (int j = 0; j < 3; j++) begin
        state_i[j] <= filtered_i[j];
        state_q[j] <= filtered_q[j];
      end
      previous_tag <= tag;
    end
  end

  // Tap store words, entry 3 last
  assign store_load = (phase == STORE) && (word != 3'd4) && (!store_valid || store_ready);

  always_ff @(posedge datapath_clock) begin
    if (store_load) begin
      store_address <= {tag.slot[0], tag.symbol, 1'(TRP), word[1:0]};
      if (word[1:0] == 2'd3) begin
        store_data <= {20'd0, tag.slot, tag.symbol, tag.slot_first, tag.burst_end, tag.restart, pair_count, tone_count};
      end else begin
        store_data <= {state_i[word[1:0]], state_q[word[1:0]], variance_field(variance[word[1:0]][23:7])};
      end
    end
  end

  assign taps = '{
    x0_i: state_i[0],
    x0_q: state_q[0],
    xp_i: state_i[1],
    xp_q: state_q[1],
    xm_i: state_i[2],
    xm_q: state_q[2]
  };
  assign taps_tag = previous_tag;

endmodule
