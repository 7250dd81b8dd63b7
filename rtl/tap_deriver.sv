// Tap deriver for both layers
//
// Once both trackers offer a tap set and the queue entry is free, the deriver
// turns each TRP's taps into a center tap and two side taps and pushes both
// layers' taps as one queue entry. The arithmetic runs on the shared engine,
// which the deriver holds for the whole pass, in fixed phases that issue
// operations as fast as the engine takes them and then wait for every result.
module tap_deriver
  import ussela_pnt_pkg::*;
  (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  scan_enable,
    input  logic [1:0]            taps_valid,
    output logic [1:0]            taps_ready,
    input  tracked_taps_t [1:0]   taps,
    input  symbol_tag_t [1:0]     taps_tag,
    input  layer_config_t [1:0]   layer_config,
    output logic                  config_taken,
    output logic                  queue_valid,
    input  logic                  queue_ready,
    output layer_taps_t [1:0]     queue_taps,
    output symbol_tag_t           queue_tag,
    output logic                  engine_request,
    input  logic                  engine_grant,
    output logic                  engine_issue,
    output engine_operation_t     engine_operation,
    input  logic                  engine_accepting,
    input  logic                  result_valid,
    input  logic [5:0]            result_destination,
    input  logic signed [37:0]    result,
    input  logic                  inverse_valid,
    input  logic [5:0]            inverse_destination,
    input  logic [16:0]           inverse_mantissa,
    input  logic [4:0]            inverse_exponent
  );

  localparam logic [15:0] AMPLITUDE_RESET = 16'd4096;

  typedef enum logic [2:0] {
    IDLE,
    PRODUCTS,
    RECIPROCALS,
    SCALE,
    CENTER,
    TAKE,
    SIDE
  } phase_t;

  typedef enum logic [2:0] {
    TO_NONE,
    TO_GAIN,
    TO_WIDE,
    TO_NARROW,
    TO_CENTER,
    TO_SIDE
  } target_t;

  // Index bits are {TRP, side tap, component} for the ratios and side taps and
  // {TRP, component} for the center taps.
  typedef struct packed {
    target_t    target;
    logic [2:0] index;
  } destination_t;

  phase_t       phase;
  logic [4:0]   item;
  logic [4:0]   phase_items;
  logic [3:0]   in_flight;
  logic         items_left;
  logic         issue;
  logic         completing;
  logic         phase_done;
  logic         start;
  logic         datapath_clock;
  logic [15:0]  amplitude [2];

  engine_operation_t   next_operation;
  destination_t        next_destination;
  logic                trp;
  logic                second;
  logic                begin_pass;
  logic                written;
  logic                inverted;
  destination_t        write_destination;
  logic                unused_result;

  // Working registers
  logic [31:0]         gain [2];
  logic [16:0]         reciprocal_mantissa [2];
  logic [4:0]          reciprocal_exponent [2];
  logic signed [31:0]  ratio [8];
  logic signed [11:0]  center [4];
  logic signed [7:0]   side [8];

  logic signed [23:0]  center_i [2];
  logic signed [23:0]  center_q [2];
  logic signed [23:0]  side_i [2][2];
  logic signed [23:0]  side_q [2][2];
  logic                unused_config;

  assign unused_config = ^{layer_config[0].first_start, layer_config[0].spacing, layer_config[0].count,
                           layer_config[0].length, layer_config[0].seed,
                           layer_config[1].first_start, layer_config[1].spacing, layer_config[1].count,
                           layer_config[1].length, layer_config[1].seed};

  // Offered taps, by TRP and side tap
  for (genvar t = 0; t < 2; t++) begin : offered
    assign center_i[t] = taps[t].x0_i;
    assign center_q[t] = taps[t].x0_q;
    assign side_i[t][0] = taps[t].xp_i;
    assign side_q[t][0] = taps[t].xp_q;
    assign side_i[t][1] = taps[t].xm_i;
    assign side_q[t][1] = taps[t].xm_q;
  end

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
      PRODUCTS: phase_items = 5'd20;
      RECIPROCALS: phase_items = 5'd2;
      SCALE: phase_items = 5'd10;
      CENTER: phase_items = 5'd4;
      SIDE: phase_items = 5'd16;
      default: phase_items = 5'd0;
    endcase
  end

  assign items_left = (phase_items != 5'd0) && (item != phase_items);
  assign issue = items_left && engine_accepting;
  assign written = engine_grant && result_valid;
  assign inverted = engine_grant && inverse_valid;
  assign completing = written || inverted;
  assign phase_done = !items_left && ((in_flight == 4'd0) || ((in_flight == 4'd1) && completing));
  assign start = (phase == IDLE) && (&taps_valid) && !queue_valid;
  assign begin_pass = start && engine_grant;

  // Sequencer
  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= IDLE;
      item <= '0;
      in_flight <= '0;
      queue_valid <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      in_flight <= in_flight + 4'(issue ? 1 : 0) - 4'(completing ? 1 : 0);
      config_taken <= begin_pass && taps_tag[0].slot_first;

      if (issue) begin
        item <= item + 5'd1;
      end

      if (queue_valid && queue_ready) begin
        queue_valid <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (begin_pass) begin
            phase <= PRODUCTS;
          end
        end

        TAKE: begin
          phase <= SIDE;
        end

        SIDE: begin
          if (phase_done) begin
            phase <= IDLE;
            item <= '0;
            queue_valid <= 1'b1;
          end
        end

        default: begin
          if (phase_done) begin
            phase <= phase_t'(phase + 3'd1);
            item <= '0;
          end
        end
      endcase
    end
  end

  // The tap sets are read in place and taken once the center taps are formed,
  // since the side taps no longer need them.
  assign taps_ready = {2{phase == TAKE}};

  // The engine is held for the whole pass
  assign engine_request = start || (phase != IDLE);
  assign engine_issue = issue;
  assign engine_operation = next_operation;

  // Stage copy of the amplitudes
  always_ff @(posedge clock) begin
    if (reset) begin
      amplitude[0] <= AMPLITUDE_RESET;
      amplitude[1] <= AMPLITUDE_RESET;
    end else if (begin_pass && taps_tag[0].slot_first) begin
      amplitude[0] <= layer_config[0].amplitude;
      amplitude[1] <= layer_config[1].amplitude;
    end
  end

  // Next operation, from the phase and the item. Pairs of products issued in
  // a row are summed, the second with accumulate set. The engine registers
  // each operation before the subtraction that forms its multiplicand. The
  // last pass follows the multiplicand's width in 13-bit slices.
  always_comb begin
    next_operation = '0;
    next_operation.multiply = (phase != RECIPROCALS);
    next_operation.last_pass = 2'd1;
    next_operation.format = FORMAT_SIGNED_32;
    next_destination = '{TO_NONE, 3'd0};
    trp = 1'b0;
    second = item[0];

    case (phase)
      // w = xs conj(x0) for items 0 to 15, |x0|^2 for items 16 to 19
      PRODUCTS: begin
        next_operation.accumulate = second;
        next_operation.shift = 6'd16;
        if (item[4]) begin
          trp = item[1];
          next_operation.left = 38'(second ? center_q[trp] : center_i[trp]);
          next_operation.value = second ? center_q[trp] : center_i[trp];
          next_destination = '{second ? TO_GAIN : TO_NONE, {2'd0, trp}};
          next_operation.format = FORMAT_UNSIGNED_32;
        end else begin
          trp = item[2];
          case ({item[1], second})
            2'b00: begin
              next_operation.left = 38'(side_i[trp][item[3]]);
              next_operation.value = center_i[trp];
            end
            2'b01: begin
              next_operation.left = 38'(side_q[trp][item[3]]);
              next_operation.value = center_q[trp];
            end
            2'b10: begin
              next_operation.left = 38'(side_q[trp][item[3]]);
              next_operation.value = center_i[trp];
            end
            default: begin
              next_operation.right = 26'(side_i[trp][item[3]]);
              next_operation.value = center_q[trp];
            end
          endcase
          next_destination = '{second ? TO_WIDE : TO_NONE, {trp, item[3], item[1]}};
        end
      end

      // reciprocal(|x0|^2), the TRP in the destination index
      RECIPROCALS: begin
        next_operation.left = 38'(gain[item[0]]);
        next_destination = '{TO_NONE, {2'd0, item[0]}};
      end

      // q = w' / |x0|^2 for items 0 to 7, g = A / |x0|^2 for items 8 and 9
      SCALE: begin
        if (item[3]) begin
          trp = item[0];
          next_operation.left = 38'(amplitude[trp]);
          next_operation.shift = 6'd8;
          next_destination = '{TO_GAIN, {2'd0, trp}};
          next_operation.format = FORMAT_UNSIGNED_32;
        end else begin
          trp = item[2];
          next_operation.last_pass = 2'd2;
          next_operation.left = 38'(ratio[item[2:0]]);
          next_operation.shift = 6'(reciprocal_exponent[trp]);
          next_destination = '{TO_NARROW, item[2:0]};
          next_operation.format = FORMAT_SIGNED_18;
        end
        next_operation.value = 24'(reciprocal_mantissa[trp]);
      end

      // c0 = g conj(x0)
      CENTER: begin
        trp = item[1];
        next_operation.shift = 6'(reciprocal_exponent[trp]) + 6'd6;
        if (item[0]) begin
          next_operation.right = 26'(gain[trp][24:0]);
          next_operation.value = center_q[trp];
        end else begin
          next_operation.left = 38'(gain[trp][24:0]);
          next_operation.value = center_i[trp];
        end
        next_destination = '{TO_CENTER, {1'b0, item[1:0]}};
        next_operation.format = FORMAT_SIGNED_12;
      end

      // cs = -(q c0), with the center tap as the one-pass multiplicand
      SIDE: begin
        next_operation.accumulate = second;
        next_operation.last_pass = 2'd0;
        next_operation.format = FORMAT_SIGNED_8;
        trp = item[3];
        next_operation.shift = 6'd17;
        case ({item[1], second})
          2'b00: begin
            next_operation.left = 38'(center[{trp, 1'b1}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b1}]);
          end
          2'b01: begin
            next_operation.right = 26'(center[{trp, 1'b0}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b0}]);
          end
          2'b10: begin
            next_operation.right = 26'(center[{trp, 1'b1}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b0}]);
          end
          default: begin
            next_operation.right = 26'(center[{trp, 1'b0}]);
            next_operation.value = 24'(ratio[{item[3:2], 1'b1}]);
          end
        endcase
        next_destination = '{second ? TO_SIDE : TO_NONE, {item[3:2], item[1]}};
      end

      default: begin
      end
    endcase

    next_operation.destination = next_destination;
  end

  // Results of the engine
  assign write_destination = destination_t'(result_destination);
  assign unused_result = ^{result[37:32], inverse_destination[5:1]};

  // Datapath registers
  always_ff @(posedge datapath_clock) begin
    if (written) begin
      case (write_destination.target)
        TO_GAIN: gain[write_destination.index[0]] <= result[31:0];
        TO_WIDE: ratio[write_destination.index] <= result[31:0];
        TO_NARROW: ratio[write_destination.index] <= result[31:0];
        TO_CENTER: center[write_destination.index[1:0]] <= result[11:0];
        TO_SIDE: side[write_destination.index] <= result[7:0];
        default: begin
        end
      endcase
    end

    if (inverted) begin
      reciprocal_mantissa[inverse_destination[0]] <= inverse_mantissa;
      reciprocal_exponent[inverse_destination[0]] <= inverse_exponent;
    end

    if (phase == TAKE) begin
      queue_tag <= taps_tag[0];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : layer
    assign queue_taps[t] = '{
      c0_i: center[2*t],
      c0_q: center[2*t+1],
      cp_i: side[4*t],
      cp_q: side[4*t+1],
      cm_i: side[4*t+2],
      cm_q: side[4*t+3]
    };
  end

  // Both trackers deliver the taps of the same symbol
  always_ff @(posedge clock) begin
    if (!reset && phase == TAKE) begin
      assert (taps_tag[0] == taps_tag[1]);
    end
  end

endmodule
